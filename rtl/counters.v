// ============================================================================
// counters.v : per-port 32-bit event counters
// ============================================================================

module counters (
  input              clk,
  input              rst_n,
  input              scan_en,
  input      [31:0]  increment,
  input      [31:0]  clear,
  output     [1023:0] value
);

  // Counter 8N+C is counter C of port N, in register order from NEW_FLITS.
  // A clear wins over an increment in the same cycle. Each counter's clock
  // runs only in cycles that reset, clear or count it.

  genvar index;

  generate
    for (index = 0; index < 32; index = index + 1) begin : g_counter
      reg  [31:0] count;
      wire        count_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (!rst_n | clear[index] | increment[index]),
        .test_enable (scan_en),
        .gclk        (count_clk)
      );

      always @(posedge count_clk) begin
        if (!rst_n | clear[index])
          count <= 32'd0;
        else
          count <= count + 32'd1;
      end

      assign value[32 * index + 31:32 * index] = count;
    end
  endgenerate

endmodule
