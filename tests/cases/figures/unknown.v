// ============================================================================
// unknown.v : top netlist whose trace_valid is never reset
// ============================================================================

module lmon (core_clk, core_rst_n, trace_valid, reg_ack);
  input  core_clk;
  input  core_rst_n;
  output trace_valid;
  output reg_ack;

  wire toggle_n;
  wire cleared;
  wire cleared_n;

  // The toggle has no reset, so it stays unknown in a four-state run.
  DFFHQNx1_ASAP7_75t_R \u_trace.toggle$_DFF_P_  (.CLK(core_clk), .D(toggle_n), .QN(toggle_n));
  BUFx2_ASAP7_75t_R valid_buf (.A(toggle_n), .Y(trace_valid));

  AND2x2_ASAP7_75t_R clear_gate (.A(core_rst_n), .B(1'b0), .Y(cleared));
  DFFHQNx1_ASAP7_75t_R \u_reg.ack$_DFF_P_  (.CLK(core_clk), .D(cleared), .QN(cleared_n));
  INVx1_ASAP7_75t_R ack_inv (.A(cleared_n), .Y(reg_ack));
endmodule
