// ============================================================================
// block.v : small partition netlist for the figure scripts' bad inputs
// ============================================================================

module lmon_port (core_clk, rx_clk_0, d_in, q_out);
  input  core_clk;
  input  rx_clk_0;
  input  d_in;
  output q_out;

  wire code_0;
  wire code_1;
  wire core_clk_0;
  wire core_clk_1;
  wire core_clk_2;
  wire core_clk_3;
  wire core_clk_4;
  wire core_clk_5;
  wire core_clk_6;
  wire core_clk_7;
  wire core_clk_8;
  wire core_clk_9;
  wire lane_clk_0;
  wire lane_clk_1;
  wire lane_clk_2;
  wire lane_clk_3;
  wire lane_clk_4;
  wire lane_clk_5;
  wire lane_clk_6;
  wire lane_clk_7;
  wire lane_clk_8;
  wire lane_clk_9;
  wire route_0;
  wire route_1;
  wire route_10;
  wire route_11;
  wire route_2;
  wire route_3;
  wire route_4;
  wire route_5;
  wire route_6;
  wire route_7;
  wire route_8;
  wire route_9;
  wire sync_0;
  wire sync_1;

  // Lane domain: the second pointer bit is clocked late
  BUFx2_ASAP7_75t_R lane_clk_buf_0 (.A(rx_clk_0), .Y(lane_clk_0));
  BUFx2_ASAP7_75t_R lane_clk_buf_1 (.A(lane_clk_0), .Y(lane_clk_1));
  BUFx2_ASAP7_75t_R lane_clk_buf_2 (.A(lane_clk_1), .Y(lane_clk_2));
  BUFx2_ASAP7_75t_R lane_clk_buf_3 (.A(lane_clk_2), .Y(lane_clk_3));
  BUFx2_ASAP7_75t_R lane_clk_buf_4 (.A(lane_clk_3), .Y(lane_clk_4));
  BUFx2_ASAP7_75t_R lane_clk_buf_5 (.A(lane_clk_4), .Y(lane_clk_5));
  BUFx2_ASAP7_75t_R lane_clk_buf_6 (.A(lane_clk_5), .Y(lane_clk_6));
  BUFx2_ASAP7_75t_R lane_clk_buf_7 (.A(lane_clk_6), .Y(lane_clk_7));
  BUFx2_ASAP7_75t_R lane_clk_buf_8 (.A(lane_clk_7), .Y(lane_clk_8));
  BUFx2_ASAP7_75t_R lane_clk_buf_9 (.A(lane_clk_8), .Y(lane_clk_9));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_buffer.write_code[0]$_DFF_P_  (.CLK(rx_clk_0), .D(d_in), .QN(code_0));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_buffer.write_code[1]$_DFF_P_  (.CLK(lane_clk_9), .D(d_in), .QN(code_1));

  // Core domain behind a long clock branch, the second bit on a long route
  BUFx2_ASAP7_75t_R core_clk_buf_0 (.A(core_clk), .Y(core_clk_0));
  BUFx2_ASAP7_75t_R core_clk_buf_1 (.A(core_clk_0), .Y(core_clk_1));
  BUFx2_ASAP7_75t_R core_clk_buf_2 (.A(core_clk_1), .Y(core_clk_2));
  BUFx2_ASAP7_75t_R core_clk_buf_3 (.A(core_clk_2), .Y(core_clk_3));
  BUFx2_ASAP7_75t_R core_clk_buf_4 (.A(core_clk_3), .Y(core_clk_4));
  BUFx2_ASAP7_75t_R core_clk_buf_5 (.A(core_clk_4), .Y(core_clk_5));
  BUFx2_ASAP7_75t_R core_clk_buf_6 (.A(core_clk_5), .Y(core_clk_6));
  BUFx2_ASAP7_75t_R core_clk_buf_7 (.A(core_clk_6), .Y(core_clk_7));
  BUFx2_ASAP7_75t_R core_clk_buf_8 (.A(core_clk_7), .Y(core_clk_8));
  BUFx2_ASAP7_75t_R core_clk_buf_9 (.A(core_clk_8), .Y(core_clk_9));
  BUFx2_ASAP7_75t_R route_buf_0 (.A(code_1), .Y(route_0));
  BUFx2_ASAP7_75t_R route_buf_1 (.A(route_0), .Y(route_1));
  BUFx2_ASAP7_75t_R route_buf_2 (.A(route_1), .Y(route_2));
  BUFx2_ASAP7_75t_R route_buf_3 (.A(route_2), .Y(route_3));
  BUFx2_ASAP7_75t_R route_buf_4 (.A(route_3), .Y(route_4));
  BUFx2_ASAP7_75t_R route_buf_5 (.A(route_4), .Y(route_5));
  BUFx2_ASAP7_75t_R route_buf_6 (.A(route_5), .Y(route_6));
  BUFx2_ASAP7_75t_R route_buf_7 (.A(route_6), .Y(route_7));
  BUFx2_ASAP7_75t_R route_buf_8 (.A(route_7), .Y(route_8));
  BUFx2_ASAP7_75t_R route_buf_9 (.A(route_8), .Y(route_9));
  BUFx2_ASAP7_75t_R route_buf_10 (.A(route_9), .Y(route_10));
  BUFx2_ASAP7_75t_R route_buf_11 (.A(route_10), .Y(route_11));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_buffer.u_write_sync.first_stage[0]$_DFF_P_  (.CLK(core_clk_9), .D(code_0), .QN(sync_0));
  DFFHQNx1_ASAP7_75t_R \u_lane0.u_buffer.u_write_sync.first_stage[1]$_DFF_P_  (.CLK(core_clk_9), .D(route_11), .QN(sync_1));
  BUFx2_ASAP7_75t_R out_buf (.A(sync_0), .Y(q_out));
endmodule
