// ============================================================================
// reset_sync.v : reset synchronizer with asynchronous assertion
// ============================================================================

module reset_sync (
  input  clk,
  input  arst_n,
  input  test_mode,
  output rst_n
);

  // These two flip-flops are the only ones with an asynchronous reset. They
  // stay out of the scan chains, and test_mode holds the output inactive so
  // that a reset pin cannot disturb scan shift.
  reg [1:0] stage;

  always @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      stage <= 2'b00;
    else
      stage <= {stage[0], 1'b1};
  end

  assign rst_n = stage[1] | test_mode;

endmodule
