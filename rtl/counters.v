// ============================================================================
// counters.v : per-port 32-bit event counters
// ============================================================================

module counters (
  input              clk,
  input              rst_n,
  input      [31:0]  increment,
  input      [31:0]  clear,
  output     [1023:0] value
);

  // Counter 8N+C is counter C of port N, in register order from NEW_FLITS.
  // A clear wins over an increment in the same cycle.

  genvar index;

  generate
    for (index = 0; index < 32; index = index + 1) begin : g_counter
      reg [31:0] count;

      always @(posedge clk) begin
        if (!rst_n | clear[index])
          count <= 32'd0;
        else if (increment[index])
          count <= count + 32'd1;
      end

      assign value[32 * index + 31:32 * index] = count;
    end
  endgenerate

endmodule
