// ============================================================================
// top.v : small top netlist for the figure scripts' bad inputs
// ============================================================================

module lmon (core_clk, p0_rx_clk_0, d_in, q_out);
  input  core_clk;
  input  p0_rx_clk_0;
  input  d_in;
  output q_out;

  wire from_port;
  wire captured;

  lmon_port u_port0 (.core_clk(core_clk), .rx_clk_0(p0_rx_clk_0), .d_in(d_in), .q_out(from_port));
  DFFHQNx1_ASAP7_75t_R \u_capture.value$_DFF_P_  (.CLK(core_clk), .D(from_port), .QN(captured));
  BUFx2_ASAP7_75t_R out_buf (.A(captured), .Y(q_out));
endmodule
