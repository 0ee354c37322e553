// ============================================================================
// lmon.v : Broomcorn-LMON top with four port partitions
// ============================================================================

module lmon (
  // port 0 lanes
  input           p0_rx_clk_0,
  input           p0_rx_rst_n_0,
  input  [31:0]   p0_rx_data_0,
  input  [1:0]    p0_rx_sync_0,
  input           p0_rx_clk_1,
  input           p0_rx_rst_n_1,
  input  [31:0]   p0_rx_data_1,
  input  [1:0]    p0_rx_sync_1,
  input           p0_rx_clk_2,
  input           p0_rx_rst_n_2,
  input  [31:0]   p0_rx_data_2,
  input  [1:0]    p0_rx_sync_2,
  input           p0_rx_clk_3,
  input           p0_rx_rst_n_3,
  input  [31:0]   p0_rx_data_3,
  input  [1:0]    p0_rx_sync_3,
  input           p0_rx_clk_4,
  input           p0_rx_rst_n_4,
  input  [31:0]   p0_rx_data_4,
  input  [1:0]    p0_rx_sync_4,
  input           p0_rx_clk_5,
  input           p0_rx_rst_n_5,
  input  [31:0]   p0_rx_data_5,
  input  [1:0]    p0_rx_sync_5,
  input           p0_rx_clk_6,
  input           p0_rx_rst_n_6,
  input  [31:0]   p0_rx_data_6,
  input  [1:0]    p0_rx_sync_6,
  input           p0_rx_clk_7,
  input           p0_rx_rst_n_7,
  input  [31:0]   p0_rx_data_7,
  input  [1:0]    p0_rx_sync_7,

  // port 1 lanes
  input           p1_rx_clk_0,
  input           p1_rx_rst_n_0,
  input  [31:0]   p1_rx_data_0,
  input  [1:0]    p1_rx_sync_0,
  input           p1_rx_clk_1,
  input           p1_rx_rst_n_1,
  input  [31:0]   p1_rx_data_1,
  input  [1:0]    p1_rx_sync_1,
  input           p1_rx_clk_2,
  input           p1_rx_rst_n_2,
  input  [31:0]   p1_rx_data_2,
  input  [1:0]    p1_rx_sync_2,
  input           p1_rx_clk_3,
  input           p1_rx_rst_n_3,
  input  [31:0]   p1_rx_data_3,
  input  [1:0]    p1_rx_sync_3,
  input           p1_rx_clk_4,
  input           p1_rx_rst_n_4,
  input  [31:0]   p1_rx_data_4,
  input  [1:0]    p1_rx_sync_4,
  input           p1_rx_clk_5,
  input           p1_rx_rst_n_5,
  input  [31:0]   p1_rx_data_5,
  input  [1:0]    p1_rx_sync_5,
  input           p1_rx_clk_6,
  input           p1_rx_rst_n_6,
  input  [31:0]   p1_rx_data_6,
  input  [1:0]    p1_rx_sync_6,
  input           p1_rx_clk_7,
  input           p1_rx_rst_n_7,
  input  [31:0]   p1_rx_data_7,
  input  [1:0]    p1_rx_sync_7,

  // port 2 lanes
  input           p2_rx_clk_0,
  input           p2_rx_rst_n_0,
  input  [31:0]   p2_rx_data_0,
  input  [1:0]    p2_rx_sync_0,
  input           p2_rx_clk_1,
  input           p2_rx_rst_n_1,
  input  [31:0]   p2_rx_data_1,
  input  [1:0]    p2_rx_sync_1,
  input           p2_rx_clk_2,
  input           p2_rx_rst_n_2,
  input  [31:0]   p2_rx_data_2,
  input  [1:0]    p2_rx_sync_2,
  input           p2_rx_clk_3,
  input           p2_rx_rst_n_3,
  input  [31:0]   p2_rx_data_3,
  input  [1:0]    p2_rx_sync_3,
  input           p2_rx_clk_4,
  input           p2_rx_rst_n_4,
  input  [31:0]   p2_rx_data_4,
  input  [1:0]    p2_rx_sync_4,
  input           p2_rx_clk_5,
  input           p2_rx_rst_n_5,
  input  [31:0]   p2_rx_data_5,
  input  [1:0]    p2_rx_sync_5,
  input           p2_rx_clk_6,
  input           p2_rx_rst_n_6,
  input  [31:0]   p2_rx_data_6,
  input  [1:0]    p2_rx_sync_6,
  input           p2_rx_clk_7,
  input           p2_rx_rst_n_7,
  input  [31:0]   p2_rx_data_7,
  input  [1:0]    p2_rx_sync_7,

  // port 3 lanes
  input           p3_rx_clk_0,
  input           p3_rx_rst_n_0,
  input  [31:0]   p3_rx_data_0,
  input  [1:0]    p3_rx_sync_0,
  input           p3_rx_clk_1,
  input           p3_rx_rst_n_1,
  input  [31:0]   p3_rx_data_1,
  input  [1:0]    p3_rx_sync_1,
  input           p3_rx_clk_2,
  input           p3_rx_rst_n_2,
  input  [31:0]   p3_rx_data_2,
  input  [1:0]    p3_rx_sync_2,
  input           p3_rx_clk_3,
  input           p3_rx_rst_n_3,
  input  [31:0]   p3_rx_data_3,
  input  [1:0]    p3_rx_sync_3,
  input           p3_rx_clk_4,
  input           p3_rx_rst_n_4,
  input  [31:0]   p3_rx_data_4,
  input  [1:0]    p3_rx_sync_4,
  input           p3_rx_clk_5,
  input           p3_rx_rst_n_5,
  input  [31:0]   p3_rx_data_5,
  input  [1:0]    p3_rx_sync_5,
  input           p3_rx_clk_6,
  input           p3_rx_rst_n_6,
  input  [31:0]   p3_rx_data_6,
  input  [1:0]    p3_rx_sync_6,
  input           p3_rx_clk_7,
  input           p3_rx_rst_n_7,
  input  [31:0]   p3_rx_data_7,
  input  [1:0]    p3_rx_sync_7,

  // core clock
  input           core_clk,
  input           core_rst_n,

  // trace output
  output          trace_valid,
  output [127:0]  trace_data,
  input           trace_ready,

  // register port
  input           reg_clk,
  input           reg_rst_n,
  input           reg_req,
  input           reg_write,
  input  [15:0]   reg_addr,
  input  [31:0]   reg_wdata,
  output          reg_ack,
  output [31:0]   reg_rdata,

  // test
  input           scan_clk,
  input           scan_en,
  input           test_mode,
  input  [151:0]  scan_in,
  output [151:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets of the top's own domains
  // ==========================================================================

  wire core_clock;
  wire core_reset_n;
  wire reg_clock;
  wire reg_reset_n;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_clock)
  );

  clock_mux u_reg_clock_mux (
    .func_clk  (reg_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (reg_clock)
  );

  // Each port's shadow logic and SRAMs take core_clk through a mux of their
  // own, placed beside that partition's clock pins, so that both ends of
  // the flit_data paths share their clock branch.
  wire [3:0] port_clock;

  clock_mux u_port0_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (port_clock[0])
  );

  clock_mux u_port1_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (port_clock[1])
  );

  clock_mux u_port2_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (port_clock[2])
  );

  clock_mux u_port3_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (port_clock[3])
  );

  reset_sync u_core_reset (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  reset_sync u_reg_reset (
    .clk       (reg_clock),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_reset_n)
  );

  // ==========================================================================
  // Signals between the units
  // ==========================================================================

  wire [3:0]      cfg_enable;
  wire [3:0]      cfg_realign;
  wire [31:0]     cfg_stall_limit;
  wire            trace_enable;
  wire            match_filter;
  wire [47:0]     now;
  wire [41:0]     now_upper_minus_one;

  wire [3:0]      flit_valid;
  wire [2047:0]   flit_data;
  wire [7:0]      flit_kind;
  wire [19:0]     flit_age;
  wire [7:0]      flit_width;

  wire [31:0]     evt_lock_lost;
  wire [31:0]     evt_lane_failed;
  wire [31:0]     evt_overrun;
  wire [31:0]     evt_suspect;
  wire [3:0]      evt_skew;
  wire [3:0]      evt_realign;
  wire [3:0]      evt_aligned;
  wire [3:0]      evt_width_change;
  wire [3:0]      evt_protocol;
  wire [3:0]      evt_switch_mismatch;

  wire [3:0]      stat_aligned;
  wire [7:0]      stat_width;
  wire [95:0]     stat_map;
  wire [31:0]     stat_locked;
  wire [31:0]     stat_failed;

  wire [3:0]      shadow_record_valid;
  wire [11:0]     shadow_record_code;
  wire [47:0]     shadow_record_sequence;
  wire [135:0]    shadow_record_detail;
  wire [19:0]     shadow_record_age;
  wire [47:0]     shadow_head;
  wire [3:0]      shadow_head_set;

  wire [3:0]      flit_record_valid;
  wire [387:0]    flit_record;
  wire [3:0]      flit_record_taken;
  wire [3:0]      lane_record_valid;
  wire [351:0]    lane_record;
  wire [3:0]      lane_record_taken;
  wire [3:0]      record_lost;

  wire [31:0]     counter_increment;
  wire [31:0]     counter_clear;
  wire [1023:0]   counter_value;

  wire            request_level;
  wire            request_write;
  wire [13:0]     request_address;
  wire [9:0]      request_write_data;
  wire            acknowledge_level;
  wire [31:0]     core_read_data;

  // The top's own chains are stitched in the layout.
  assign scan_out[151:128] = 24'd0;

  // ==========================================================================
  // Port 0
  // ==========================================================================

  lmon_port u_port0 (
    .rx_clk_0            (p0_rx_clk_0),
    .rx_rst_n_0          (p0_rx_rst_n_0),
    .rx_data_0           (p0_rx_data_0),
    .rx_sync_0           (p0_rx_sync_0),
    .rx_clk_1            (p0_rx_clk_1),
    .rx_rst_n_1          (p0_rx_rst_n_1),
    .rx_data_1           (p0_rx_data_1),
    .rx_sync_1           (p0_rx_sync_1),
    .rx_clk_2            (p0_rx_clk_2),
    .rx_rst_n_2          (p0_rx_rst_n_2),
    .rx_data_2           (p0_rx_data_2),
    .rx_sync_2           (p0_rx_sync_2),
    .rx_clk_3            (p0_rx_clk_3),
    .rx_rst_n_3          (p0_rx_rst_n_3),
    .rx_data_3           (p0_rx_data_3),
    .rx_sync_3           (p0_rx_sync_3),
    .rx_clk_4            (p0_rx_clk_4),
    .rx_rst_n_4          (p0_rx_rst_n_4),
    .rx_data_4           (p0_rx_data_4),
    .rx_sync_4           (p0_rx_sync_4),
    .rx_clk_5            (p0_rx_clk_5),
    .rx_rst_n_5          (p0_rx_rst_n_5),
    .rx_data_5           (p0_rx_data_5),
    .rx_sync_5           (p0_rx_sync_5),
    .rx_clk_6            (p0_rx_clk_6),
    .rx_rst_n_6          (p0_rx_rst_n_6),
    .rx_data_6           (p0_rx_data_6),
    .rx_sync_6           (p0_rx_sync_6),
    .rx_clk_7            (p0_rx_clk_7),
    .rx_rst_n_7          (p0_rx_rst_n_7),
    .rx_data_7           (p0_rx_data_7),
    .rx_sync_7           (p0_rx_sync_7),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:0]),
    .scan_out            (scan_out[31:0]),
    .cfg_enable          (cfg_enable[0]),
    .cfg_realign         (cfg_realign[0]),
    .cfg_stall_limit     (cfg_stall_limit[7:0]),
    .flit_valid          (flit_valid[0]),
    .flit_data           (flit_data[511:0]),
    .flit_kind           (flit_kind[1:0]),
    .flit_age            (flit_age[4:0]),
    .flit_width          (flit_width[1:0]),
    .evt_lock_lost       (evt_lock_lost[7:0]),
    .evt_lane_failed     (evt_lane_failed[7:0]),
    .evt_overrun         (evt_overrun[7:0]),
    .evt_suspect         (evt_suspect[7:0]),
    .evt_skew            (evt_skew[0]),
    .evt_realign         (evt_realign[0]),
    .evt_aligned         (evt_aligned[0]),
    .evt_width_change    (evt_width_change[0]),
    .evt_protocol        (evt_protocol[0]),
    .evt_switch_mismatch (evt_switch_mismatch[0]),
    .stat_aligned        (stat_aligned[0]),
    .stat_width          (stat_width[1:0]),
    .stat_map            (stat_map[23:0]),
    .stat_locked         (stat_locked[7:0]),
    .stat_failed         (stat_failed[7:0])
  );

  shadow_ctrl u_port0_shadow (
    .clk             (port_clock[0]),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .flit_valid      (flit_valid[0]),
    .flit_data       (flit_data[511:0]),
    .flit_kind       (flit_kind[1:0]),
    .flit_age        (flit_age[4:0]),
    .flit_width      (flit_width[1:0]),
    .record_valid    (shadow_record_valid[0]),
    .record_code     (shadow_record_code[2:0]),
    .record_sequence (shadow_record_sequence[11:0]),
    .record_detail   (shadow_record_detail[33:0]),
    .record_age      (shadow_record_age[4:0]),
    .count_new       (counter_increment[0]),
    .count_replay    (counter_increment[1]),
    .count_crc_error (counter_increment[2]),
    .count_gap       (counter_increment[3]),
    .count_mismatch  (counter_increment[4]),
    .count_outside   (counter_increment[5]),
    .head            (shadow_head[11:0]),
    .head_set        (shadow_head_set[0])
  );

  event_stamp u_port0_stamp (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .trace_enable           (trace_enable),
    .match_filter           (match_filter),
    .now                    (now),
    .now_upper_minus_one    (now_upper_minus_one),
    .shadow_record_valid    (shadow_record_valid[0]),
    .shadow_record_code     (shadow_record_code[2:0]),
    .shadow_record_sequence (shadow_record_sequence[11:0]),
    .shadow_record_detail   (shadow_record_detail[33:0]),
    .shadow_record_age      (shadow_record_age[4:0]),
    .lock_lost              (evt_lock_lost[7:0]),
    .lane_failed            (evt_lane_failed[7:0]),
    .overrun                (evt_overrun[7:0]),
    .suspect                (evt_suspect[7:0]),
    .skew                   (evt_skew[0]),
    .realign                (evt_realign[0]),
    .aligned                (evt_aligned[0]),
    .width_change           (evt_width_change[0]),
    .protocol               (evt_protocol[0]),
    .switch_mismatch        (evt_switch_mismatch[0]),
    .active_width           (stat_width[1:0]),
    .flit_record_valid      (flit_record_valid[0]),
    .flit_record            (flit_record[96:0]),
    .flit_record_taken      (flit_record_taken[0]),
    .lane_record_valid      (lane_record_valid[0]),
    .lane_record            (lane_record[87:0]),
    .lane_record_taken      (lane_record_taken[0]),
    .lane_record_made       (counter_increment[6])
  );

  assign counter_increment[7] = record_lost[0];

  // ==========================================================================
  // Port 1
  // ==========================================================================

  lmon_port u_port1 (
    .rx_clk_0            (p1_rx_clk_0),
    .rx_rst_n_0          (p1_rx_rst_n_0),
    .rx_data_0           (p1_rx_data_0),
    .rx_sync_0           (p1_rx_sync_0),
    .rx_clk_1            (p1_rx_clk_1),
    .rx_rst_n_1          (p1_rx_rst_n_1),
    .rx_data_1           (p1_rx_data_1),
    .rx_sync_1           (p1_rx_sync_1),
    .rx_clk_2            (p1_rx_clk_2),
    .rx_rst_n_2          (p1_rx_rst_n_2),
    .rx_data_2           (p1_rx_data_2),
    .rx_sync_2           (p1_rx_sync_2),
    .rx_clk_3            (p1_rx_clk_3),
    .rx_rst_n_3          (p1_rx_rst_n_3),
    .rx_data_3           (p1_rx_data_3),
    .rx_sync_3           (p1_rx_sync_3),
    .rx_clk_4            (p1_rx_clk_4),
    .rx_rst_n_4          (p1_rx_rst_n_4),
    .rx_data_4           (p1_rx_data_4),
    .rx_sync_4           (p1_rx_sync_4),
    .rx_clk_5            (p1_rx_clk_5),
    .rx_rst_n_5          (p1_rx_rst_n_5),
    .rx_data_5           (p1_rx_data_5),
    .rx_sync_5           (p1_rx_sync_5),
    .rx_clk_6            (p1_rx_clk_6),
    .rx_rst_n_6          (p1_rx_rst_n_6),
    .rx_data_6           (p1_rx_data_6),
    .rx_sync_6           (p1_rx_sync_6),
    .rx_clk_7            (p1_rx_clk_7),
    .rx_rst_n_7          (p1_rx_rst_n_7),
    .rx_data_7           (p1_rx_data_7),
    .rx_sync_7           (p1_rx_sync_7),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[63:32]),
    .scan_out            (scan_out[63:32]),
    .cfg_enable          (cfg_enable[1]),
    .cfg_realign         (cfg_realign[1]),
    .cfg_stall_limit     (cfg_stall_limit[15:8]),
    .flit_valid          (flit_valid[1]),
    .flit_data           (flit_data[1023:512]),
    .flit_kind           (flit_kind[3:2]),
    .flit_age            (flit_age[9:5]),
    .flit_width          (flit_width[3:2]),
    .evt_lock_lost       (evt_lock_lost[15:8]),
    .evt_lane_failed     (evt_lane_failed[15:8]),
    .evt_overrun         (evt_overrun[15:8]),
    .evt_suspect         (evt_suspect[15:8]),
    .evt_skew            (evt_skew[1]),
    .evt_realign         (evt_realign[1]),
    .evt_aligned         (evt_aligned[1]),
    .evt_width_change    (evt_width_change[1]),
    .evt_protocol        (evt_protocol[1]),
    .evt_switch_mismatch (evt_switch_mismatch[1]),
    .stat_aligned        (stat_aligned[1]),
    .stat_width          (stat_width[3:2]),
    .stat_map            (stat_map[47:24]),
    .stat_locked         (stat_locked[15:8]),
    .stat_failed         (stat_failed[15:8])
  );

  shadow_ctrl u_port1_shadow (
    .clk             (port_clock[1]),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .flit_valid      (flit_valid[1]),
    .flit_data       (flit_data[1023:512]),
    .flit_kind       (flit_kind[3:2]),
    .flit_age        (flit_age[9:5]),
    .flit_width      (flit_width[3:2]),
    .record_valid    (shadow_record_valid[1]),
    .record_code     (shadow_record_code[5:3]),
    .record_sequence (shadow_record_sequence[23:12]),
    .record_detail   (shadow_record_detail[67:34]),
    .record_age      (shadow_record_age[9:5]),
    .count_new       (counter_increment[8]),
    .count_replay    (counter_increment[9]),
    .count_crc_error (counter_increment[10]),
    .count_gap       (counter_increment[11]),
    .count_mismatch  (counter_increment[12]),
    .count_outside   (counter_increment[13]),
    .head            (shadow_head[23:12]),
    .head_set        (shadow_head_set[1])
  );

  event_stamp u_port1_stamp (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .trace_enable           (trace_enable),
    .match_filter           (match_filter),
    .now                    (now),
    .now_upper_minus_one    (now_upper_minus_one),
    .shadow_record_valid    (shadow_record_valid[1]),
    .shadow_record_code     (shadow_record_code[5:3]),
    .shadow_record_sequence (shadow_record_sequence[23:12]),
    .shadow_record_detail   (shadow_record_detail[67:34]),
    .shadow_record_age      (shadow_record_age[9:5]),
    .lock_lost              (evt_lock_lost[15:8]),
    .lane_failed            (evt_lane_failed[15:8]),
    .overrun                (evt_overrun[15:8]),
    .suspect                (evt_suspect[15:8]),
    .skew                   (evt_skew[1]),
    .realign                (evt_realign[1]),
    .aligned                (evt_aligned[1]),
    .width_change           (evt_width_change[1]),
    .protocol               (evt_protocol[1]),
    .switch_mismatch        (evt_switch_mismatch[1]),
    .active_width           (stat_width[3:2]),
    .flit_record_valid      (flit_record_valid[1]),
    .flit_record            (flit_record[193:97]),
    .flit_record_taken      (flit_record_taken[1]),
    .lane_record_valid      (lane_record_valid[1]),
    .lane_record            (lane_record[175:88]),
    .lane_record_taken      (lane_record_taken[1]),
    .lane_record_made       (counter_increment[14])
  );

  assign counter_increment[15] = record_lost[1];

  // ==========================================================================
  // Port 2
  // ==========================================================================

  lmon_port u_port2 (
    .rx_clk_0            (p2_rx_clk_0),
    .rx_rst_n_0          (p2_rx_rst_n_0),
    .rx_data_0           (p2_rx_data_0),
    .rx_sync_0           (p2_rx_sync_0),
    .rx_clk_1            (p2_rx_clk_1),
    .rx_rst_n_1          (p2_rx_rst_n_1),
    .rx_data_1           (p2_rx_data_1),
    .rx_sync_1           (p2_rx_sync_1),
    .rx_clk_2            (p2_rx_clk_2),
    .rx_rst_n_2          (p2_rx_rst_n_2),
    .rx_data_2           (p2_rx_data_2),
    .rx_sync_2           (p2_rx_sync_2),
    .rx_clk_3            (p2_rx_clk_3),
    .rx_rst_n_3          (p2_rx_rst_n_3),
    .rx_data_3           (p2_rx_data_3),
    .rx_sync_3           (p2_rx_sync_3),
    .rx_clk_4            (p2_rx_clk_4),
    .rx_rst_n_4          (p2_rx_rst_n_4),
    .rx_data_4           (p2_rx_data_4),
    .rx_sync_4           (p2_rx_sync_4),
    .rx_clk_5            (p2_rx_clk_5),
    .rx_rst_n_5          (p2_rx_rst_n_5),
    .rx_data_5           (p2_rx_data_5),
    .rx_sync_5           (p2_rx_sync_5),
    .rx_clk_6            (p2_rx_clk_6),
    .rx_rst_n_6          (p2_rx_rst_n_6),
    .rx_data_6           (p2_rx_data_6),
    .rx_sync_6           (p2_rx_sync_6),
    .rx_clk_7            (p2_rx_clk_7),
    .rx_rst_n_7          (p2_rx_rst_n_7),
    .rx_data_7           (p2_rx_data_7),
    .rx_sync_7           (p2_rx_sync_7),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[95:64]),
    .scan_out            (scan_out[95:64]),
    .cfg_enable          (cfg_enable[2]),
    .cfg_realign         (cfg_realign[2]),
    .cfg_stall_limit     (cfg_stall_limit[23:16]),
    .flit_valid          (flit_valid[2]),
    .flit_data           (flit_data[1535:1024]),
    .flit_kind           (flit_kind[5:4]),
    .flit_age            (flit_age[14:10]),
    .flit_width          (flit_width[5:4]),
    .evt_lock_lost       (evt_lock_lost[23:16]),
    .evt_lane_failed     (evt_lane_failed[23:16]),
    .evt_overrun         (evt_overrun[23:16]),
    .evt_suspect         (evt_suspect[23:16]),
    .evt_skew            (evt_skew[2]),
    .evt_realign         (evt_realign[2]),
    .evt_aligned         (evt_aligned[2]),
    .evt_width_change    (evt_width_change[2]),
    .evt_protocol        (evt_protocol[2]),
    .evt_switch_mismatch (evt_switch_mismatch[2]),
    .stat_aligned        (stat_aligned[2]),
    .stat_width          (stat_width[5:4]),
    .stat_map            (stat_map[71:48]),
    .stat_locked         (stat_locked[23:16]),
    .stat_failed         (stat_failed[23:16])
  );

  shadow_ctrl u_port2_shadow (
    .clk             (port_clock[2]),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .flit_valid      (flit_valid[2]),
    .flit_data       (flit_data[1535:1024]),
    .flit_kind       (flit_kind[5:4]),
    .flit_age        (flit_age[14:10]),
    .flit_width      (flit_width[5:4]),
    .record_valid    (shadow_record_valid[2]),
    .record_code     (shadow_record_code[8:6]),
    .record_sequence (shadow_record_sequence[35:24]),
    .record_detail   (shadow_record_detail[101:68]),
    .record_age      (shadow_record_age[14:10]),
    .count_new       (counter_increment[16]),
    .count_replay    (counter_increment[17]),
    .count_crc_error (counter_increment[18]),
    .count_gap       (counter_increment[19]),
    .count_mismatch  (counter_increment[20]),
    .count_outside   (counter_increment[21]),
    .head            (shadow_head[35:24]),
    .head_set        (shadow_head_set[2])
  );

  event_stamp u_port2_stamp (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .trace_enable           (trace_enable),
    .match_filter           (match_filter),
    .now                    (now),
    .now_upper_minus_one    (now_upper_minus_one),
    .shadow_record_valid    (shadow_record_valid[2]),
    .shadow_record_code     (shadow_record_code[8:6]),
    .shadow_record_sequence (shadow_record_sequence[35:24]),
    .shadow_record_detail   (shadow_record_detail[101:68]),
    .shadow_record_age      (shadow_record_age[14:10]),
    .lock_lost              (evt_lock_lost[23:16]),
    .lane_failed            (evt_lane_failed[23:16]),
    .overrun                (evt_overrun[23:16]),
    .suspect                (evt_suspect[23:16]),
    .skew                   (evt_skew[2]),
    .realign                (evt_realign[2]),
    .aligned                (evt_aligned[2]),
    .width_change           (evt_width_change[2]),
    .protocol               (evt_protocol[2]),
    .switch_mismatch        (evt_switch_mismatch[2]),
    .active_width           (stat_width[5:4]),
    .flit_record_valid      (flit_record_valid[2]),
    .flit_record            (flit_record[290:194]),
    .flit_record_taken      (flit_record_taken[2]),
    .lane_record_valid      (lane_record_valid[2]),
    .lane_record            (lane_record[263:176]),
    .lane_record_taken      (lane_record_taken[2]),
    .lane_record_made       (counter_increment[22])
  );

  assign counter_increment[23] = record_lost[2];

  // ==========================================================================
  // Port 3
  // ==========================================================================

  lmon_port u_port3 (
    .rx_clk_0            (p3_rx_clk_0),
    .rx_rst_n_0          (p3_rx_rst_n_0),
    .rx_data_0           (p3_rx_data_0),
    .rx_sync_0           (p3_rx_sync_0),
    .rx_clk_1            (p3_rx_clk_1),
    .rx_rst_n_1          (p3_rx_rst_n_1),
    .rx_data_1           (p3_rx_data_1),
    .rx_sync_1           (p3_rx_sync_1),
    .rx_clk_2            (p3_rx_clk_2),
    .rx_rst_n_2          (p3_rx_rst_n_2),
    .rx_data_2           (p3_rx_data_2),
    .rx_sync_2           (p3_rx_sync_2),
    .rx_clk_3            (p3_rx_clk_3),
    .rx_rst_n_3          (p3_rx_rst_n_3),
    .rx_data_3           (p3_rx_data_3),
    .rx_sync_3           (p3_rx_sync_3),
    .rx_clk_4            (p3_rx_clk_4),
    .rx_rst_n_4          (p3_rx_rst_n_4),
    .rx_data_4           (p3_rx_data_4),
    .rx_sync_4           (p3_rx_sync_4),
    .rx_clk_5            (p3_rx_clk_5),
    .rx_rst_n_5          (p3_rx_rst_n_5),
    .rx_data_5           (p3_rx_data_5),
    .rx_sync_5           (p3_rx_sync_5),
    .rx_clk_6            (p3_rx_clk_6),
    .rx_rst_n_6          (p3_rx_rst_n_6),
    .rx_data_6           (p3_rx_data_6),
    .rx_sync_6           (p3_rx_sync_6),
    .rx_clk_7            (p3_rx_clk_7),
    .rx_rst_n_7          (p3_rx_rst_n_7),
    .rx_data_7           (p3_rx_data_7),
    .rx_sync_7           (p3_rx_sync_7),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[127:96]),
    .scan_out            (scan_out[127:96]),
    .cfg_enable          (cfg_enable[3]),
    .cfg_realign         (cfg_realign[3]),
    .cfg_stall_limit     (cfg_stall_limit[31:24]),
    .flit_valid          (flit_valid[3]),
    .flit_data           (flit_data[2047:1536]),
    .flit_kind           (flit_kind[7:6]),
    .flit_age            (flit_age[19:15]),
    .flit_width          (flit_width[7:6]),
    .evt_lock_lost       (evt_lock_lost[31:24]),
    .evt_lane_failed     (evt_lane_failed[31:24]),
    .evt_overrun         (evt_overrun[31:24]),
    .evt_suspect         (evt_suspect[31:24]),
    .evt_skew            (evt_skew[3]),
    .evt_realign         (evt_realign[3]),
    .evt_aligned         (evt_aligned[3]),
    .evt_width_change    (evt_width_change[3]),
    .evt_protocol        (evt_protocol[3]),
    .evt_switch_mismatch (evt_switch_mismatch[3]),
    .stat_aligned        (stat_aligned[3]),
    .stat_width          (stat_width[7:6]),
    .stat_map            (stat_map[95:72]),
    .stat_locked         (stat_locked[31:24]),
    .stat_failed         (stat_failed[31:24])
  );

  shadow_ctrl u_port3_shadow (
    .clk             (port_clock[3]),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .flit_valid      (flit_valid[3]),
    .flit_data       (flit_data[2047:1536]),
    .flit_kind       (flit_kind[7:6]),
    .flit_age        (flit_age[19:15]),
    .flit_width      (flit_width[7:6]),
    .record_valid    (shadow_record_valid[3]),
    .record_code     (shadow_record_code[11:9]),
    .record_sequence (shadow_record_sequence[47:36]),
    .record_detail   (shadow_record_detail[135:102]),
    .record_age      (shadow_record_age[19:15]),
    .count_new       (counter_increment[24]),
    .count_replay    (counter_increment[25]),
    .count_crc_error (counter_increment[26]),
    .count_gap       (counter_increment[27]),
    .count_mismatch  (counter_increment[28]),
    .count_outside   (counter_increment[29]),
    .head            (shadow_head[47:36]),
    .head_set        (shadow_head_set[3])
  );

  event_stamp u_port3_stamp (
    .clk                    (core_clock),
    .rst_n                  (core_reset_n),
    .trace_enable           (trace_enable),
    .match_filter           (match_filter),
    .now                    (now),
    .now_upper_minus_one    (now_upper_minus_one),
    .shadow_record_valid    (shadow_record_valid[3]),
    .shadow_record_code     (shadow_record_code[11:9]),
    .shadow_record_sequence (shadow_record_sequence[47:36]),
    .shadow_record_detail   (shadow_record_detail[135:102]),
    .shadow_record_age      (shadow_record_age[19:15]),
    .lock_lost              (evt_lock_lost[31:24]),
    .lane_failed            (evt_lane_failed[31:24]),
    .overrun                (evt_overrun[31:24]),
    .suspect                (evt_suspect[31:24]),
    .skew                   (evt_skew[3]),
    .realign                (evt_realign[3]),
    .aligned                (evt_aligned[3]),
    .width_change           (evt_width_change[3]),
    .protocol               (evt_protocol[3]),
    .switch_mismatch        (evt_switch_mismatch[3]),
    .active_width           (stat_width[7:6]),
    .flit_record_valid      (flit_record_valid[3]),
    .flit_record            (flit_record[387:291]),
    .flit_record_taken      (flit_record_taken[3]),
    .lane_record_valid      (lane_record_valid[3]),
    .lane_record            (lane_record[351:264]),
    .lane_record_taken      (lane_record_taken[3]),
    .lane_record_made       (counter_increment[30])
  );

  assign counter_increment[31] = record_lost[3];

  // ==========================================================================
  // Common units
  // ==========================================================================

  time_counter u_time (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .now                 (now),
    .now_upper_minus_one (now_upper_minus_one)
  );

  trace_merge u_trace (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .now               (now),
    .flit_record_valid (flit_record_valid),
    .flit_record       (flit_record),
    .flit_record_taken (flit_record_taken),
    .lane_record_valid (lane_record_valid),
    .lane_record       (lane_record),
    .lane_record_taken (lane_record_taken),
    .record_lost       (record_lost),
    .trace_valid       (trace_valid),
    .trace_data        (trace_data),
    .trace_ready       (trace_ready)
  );

  counters u_counters (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .increment (counter_increment),
    .clear     (counter_clear),
    .value     (counter_value)
  );

  reg_block u_reg_block (
    .clk                (reg_clock),
    .rst_n              (reg_reset_n),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_level  (acknowledge_level),
    .core_read_data     (core_read_data)
  );

  reg_core u_reg_core (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .request_level      (request_level),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .acknowledge_level  (acknowledge_level),
    .read_data          (core_read_data),
    .cfg_enable         (cfg_enable),
    .cfg_realign        (cfg_realign),
    .cfg_stall_limit    (cfg_stall_limit),
    .trace_enable       (trace_enable),
    .match_filter       (match_filter),
    .now                (now),
    .stat_aligned       (stat_aligned),
    .stat_width         (stat_width),
    .stat_map           (stat_map),
    .stat_locked        (stat_locked),
    .stat_failed        (stat_failed),
    .shadow_head        (shadow_head),
    .shadow_head_set    (shadow_head_set),
    .counter_value      (counter_value),
    .counter_clear      (counter_clear)
  );

endmodule
