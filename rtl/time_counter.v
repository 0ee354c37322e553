// ============================================================================
// time_counter.v : 48-bit core cycle counter for trace stamps
// ============================================================================

module time_counter (
  input             clk,
  input             rst_n,
  output reg [47:0] now,
  output reg [41:0] now_upper_minus_one
);

  // The upper 42 bits step once every 64 cycles. now_upper_minus_one keeps
  // their previous value, so that a stamp a few cycles back needs only a
  // 6-bit subtraction and a select.
  always @(posedge clk) begin
    if (!rst_n) begin
      now                 <= 48'd0;
      now_upper_minus_one <= {42{1'b1}};
    end
    else begin
      now[5:0] <= now[5:0] + 6'd1;
      if (&now[5:0]) begin
        now[47:6]           <= now[47:6] + 42'd1;
        now_upper_minus_one <= now[47:6];
      end
    end
  end

endmodule
