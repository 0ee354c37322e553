// ============================================================================
// clock_mux.v : functional or scan clock select
// ============================================================================

module clock_mux (
  input  func_clk,
  input  scan_clk,
  input  test_mode,
  output clk
);

  // The kit has no two-input multiplexer, so the select is built from an
  // inverter and an AND-OR cell, instantiated by name to keep it as drawn.
  wire test_mode_n;

  INVx1_ASAP7_75t_R u_invert (
    .Y (test_mode_n),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .Y  (clk),
    .A1 (func_clk),
    .A2 (test_mode_n),
    .B1 (scan_clk),
    .B2 (test_mode)
  );

endmodule
