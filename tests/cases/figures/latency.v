// ============================================================================
// latency.v : partition netlist with six stages after the read register
// ============================================================================

module lmon_port (core_clk, word_in, flit_data);
  input        core_clk;
  input        word_in;
  output [0:0] flit_data;

  wire read_0;
  wire valid_0;
  wire stage_1;
  wire stage_2;
  wire stage_3;
  wire stage_4;
  wire stage_5;
  wire stage_6;

  DFFHQNx1_ASAP7_75t_R \u_lane0.u_buffer.read_word[0]$_DFF_P_  (.CLK(core_clk), .D(word_in), .QN(read_0));
  DFFHQNx1_ASAP7_75t_R \u_deskew.beat_valid$_DFF_P_  (.CLK(core_clk), .D(word_in), .QN(valid_0));
  DFFHQNx1_ASAP7_75t_R \u_pipe.stage1$_DFF_P_  (.CLK(core_clk), .D(read_0), .QN(stage_1));
  DFFHQNx1_ASAP7_75t_R \u_pipe.stage2$_DFF_P_  (.CLK(core_clk), .D(stage_1), .QN(stage_2));
  DFFHQNx1_ASAP7_75t_R \u_pipe.stage3$_DFF_P_  (.CLK(core_clk), .D(stage_2), .QN(stage_3));
  DFFHQNx1_ASAP7_75t_R \u_pipe.stage4$_DFF_P_  (.CLK(core_clk), .D(stage_3), .QN(stage_4));
  DFFHQNx1_ASAP7_75t_R \u_pipe.stage5$_DFF_P_  (.CLK(core_clk), .D(stage_4), .QN(stage_5));
  DFFHQNx1_ASAP7_75t_R \u_check.flit_data[0]$_DFF_P_  (.CLK(core_clk), .D(stage_5), .QN(stage_6));
  BUFx2_ASAP7_75t_R out_buf (.A(stage_6), .Y(flit_data[0]));
endmodule
