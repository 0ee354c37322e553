// ============================================================================
// lmon_port.v : port partition, eight lanes to checked flits
// ============================================================================

module lmon_port #(
  parameter DEPTH = 12
) (
  // Lanes
  input          rx_clk_0,
  input          rx_rst_n_0,
  input  [31:0]  rx_data_0,
  input  [1:0]   rx_sync_0,
  input          rx_clk_1,
  input          rx_rst_n_1,
  input  [31:0]  rx_data_1,
  input  [1:0]   rx_sync_1,
  input          rx_clk_2,
  input          rx_rst_n_2,
  input  [31:0]  rx_data_2,
  input  [1:0]   rx_sync_2,
  input          rx_clk_3,
  input          rx_rst_n_3,
  input  [31:0]  rx_data_3,
  input  [1:0]   rx_sync_3,
  input          rx_clk_4,
  input          rx_rst_n_4,
  input  [31:0]  rx_data_4,
  input  [1:0]   rx_sync_4,
  input          rx_clk_5,
  input          rx_rst_n_5,
  input  [31:0]  rx_data_5,
  input  [1:0]   rx_sync_5,
  input          rx_clk_6,
  input          rx_rst_n_6,
  input  [31:0]  rx_data_6,
  input  [1:0]   rx_sync_6,
  input          rx_clk_7,
  input          rx_rst_n_7,
  input  [31:0]  rx_data_7,
  input  [1:0]   rx_sync_7,

  // Core clock
  input          core_clk,
  input          core_rst_n,

  // Test
  input          scan_clk,
  input          scan_en,
  input          test_mode,
  input  [31:0]  scan_in,
  output [31:0]  scan_out,

  // Configuration
  input          cfg_enable,
  input          cfg_realign,
  input  [7:0]   cfg_stall_limit,

  // Flits
  output         flit_valid,
  output [511:0] flit_data,
  output [1:0]   flit_kind,
  output [4:0]   flit_age,
  output [1:0]   flit_width,

  // Events
  output [7:0]   evt_lock_lost,
  output [7:0]   evt_lane_failed,
  output [7:0]   evt_overrun,
  output [7:0]   evt_suspect,
  output         evt_skew,
  output         evt_realign,
  output         evt_aligned,
  output         evt_width_change,
  output         evt_protocol,
  output         evt_switch_mismatch,

  // Status
  output         stat_aligned,
  output [1:0]   stat_width,
  output [23:0]  stat_map,
  output [7:0]   stat_locked,
  output [7:0]   stat_failed
);

  // Scan chains are stitched in the layout.
  assign scan_out = 32'd0;

  // ==========================================================================
  // Core clock and reset
  // ==========================================================================

  wire core_clock;
  wire core_reset_n;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_clock)
  );

  reset_sync u_core_reset (
    .clk       (core_clock),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_reset_n)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  wire [7:0]   lane_advance;
  wire [7:0]   lane_follow;
  wire [7:0]   lane_keep;
  wire         beat_load;
  wire [7:0]   lane_locked;
  wire [7:0]   lane_has_word;
  wire [7:0]   lane_skew_limit;
  wire [7:0]   lane_head_limit;
  wire [7:0]   lane_backlog;
  wire [7:0]   lane_overrun;
  wire [7:0]   lane_moved;
  wire [7:0]   lane_marker;
  wire [271:0] lane_head;
  wire [255:0] lane_word;
  wire [15:0]  lane_sync;

  wire [34:0] head_0;
  wire [33:0] read_word_0;

  lmon_lane #(.DEPTH(DEPTH)) u_lane0 (
    .rx_clk           (rx_clk_0),
    .rx_rst_n         (rx_rst_n_0),
    .rx_data          (rx_data_0),
    .rx_sync          (rx_sync_0),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .core_rst_async_n (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .advance          (lane_advance[0]),
    .follow           (lane_follow[0]),
    .load             (beat_load),
    .keep             (lane_keep[0]),
    .locked           (lane_locked[0]),
    .has_word         (lane_has_word[0]),
    .head             (head_0),
    .skew_limit       (lane_skew_limit[0]),
    .head_limit       (lane_head_limit[0]),
    .backlog          (lane_backlog[0]),
    .overrun          (lane_overrun[0]),
    .moved            (lane_moved[0]),
    .read_word        (read_word_0)
  );

  assign lane_marker[0]         = head_0[34];
  assign lane_head[34*0 +: 34]  = head_0[33:0];
  assign lane_word[32*0 +: 32]  = read_word_0[31:0];
  assign lane_sync[2*0 +: 2]    = read_word_0[33:32];

  wire [34:0] head_1;
  wire [33:0] read_word_1;

  lmon_lane #(.DEPTH(DEPTH)) u_lane1 (
    .rx_clk           (rx_clk_1),
    .rx_rst_n         (rx_rst_n_1),
    .rx_data          (rx_data_1),
    .rx_sync          (rx_sync_1),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .core_rst_async_n (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .advance          (lane_advance[1]),
    .follow           (lane_follow[1]),
    .load             (beat_load),
    .keep             (lane_keep[1]),
    .locked           (lane_locked[1]),
    .has_word         (lane_has_word[1]),
    .head             (head_1),
    .skew_limit       (lane_skew_limit[1]),
    .head_limit       (lane_head_limit[1]),
    .backlog          (lane_backlog[1]),
    .overrun          (lane_overrun[1]),
    .moved            (lane_moved[1]),
    .read_word        (read_word_1)
  );

  assign lane_marker[1]         = head_1[34];
  assign lane_head[34*1 +: 34]  = head_1[33:0];
  assign lane_word[32*1 +: 32]  = read_word_1[31:0];
  assign lane_sync[2*1 +: 2]    = read_word_1[33:32];

  wire [34:0] head_2;
  wire [33:0] read_word_2;

  lmon_lane #(.DEPTH(DEPTH)) u_lane2 (
    .rx_clk           (rx_clk_2),
    .rx_rst_n         (rx_rst_n_2),
    .rx_data          (rx_data_2),
    .rx_sync          (rx_sync_2),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .core_rst_async_n (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .advance          (lane_advance[2]),
    .follow           (lane_follow[2]),
    .load             (beat_load),
    .keep             (lane_keep[2]),
    .locked           (lane_locked[2]),
    .has_word         (lane_has_word[2]),
    .head             (head_2),
    .skew_limit       (lane_skew_limit[2]),
    .head_limit       (lane_head_limit[2]),
    .backlog          (lane_backlog[2]),
    .overrun          (lane_overrun[2]),
    .moved            (lane_moved[2]),
    .read_word        (read_word_2)
  );

  assign lane_marker[2]         = head_2[34];
  assign lane_head[34*2 +: 34]  = head_2[33:0];
  assign lane_word[32*2 +: 32]  = read_word_2[31:0];
  assign lane_sync[2*2 +: 2]    = read_word_2[33:32];

  wire [34:0] head_3;
  wire [33:0] read_word_3;

  lmon_lane #(.DEPTH(DEPTH)) u_lane3 (
    .rx_clk           (rx_clk_3),
    .rx_rst_n         (rx_rst_n_3),
    .rx_data          (rx_data_3),
    .rx_sync          (rx_sync_3),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .core_rst_async_n (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .advance          (lane_advance[3]),
    .follow           (lane_follow[3]),
    .load             (beat_load),
    .keep             (lane_keep[3]),
    .locked           (lane_locked[3]),
    .has_word         (lane_has_word[3]),
    .head             (head_3),
    .skew_limit       (lane_skew_limit[3]),
    .head_limit       (lane_head_limit[3]),
    .backlog          (lane_backlog[3]),
    .overrun          (lane_overrun[3]),
    .moved            (lane_moved[3]),
    .read_word        (read_word_3)
  );

  assign lane_marker[3]         = head_3[34];
  assign lane_head[34*3 +: 34]  = head_3[33:0];
  assign lane_word[32*3 +: 32]  = read_word_3[31:0];
  assign lane_sync[2*3 +: 2]    = read_word_3[33:32];

  wire [34:0] head_4;
  wire [33:0] read_word_4;

  lmon_lane #(.DEPTH(DEPTH)) u_lane4 (
    .rx_clk           (rx_clk_4),
    .rx_rst_n         (rx_rst_n_4),
    .rx_data          (rx_data_4),
    .rx_sync          (rx_sync_4),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .core_rst_async_n (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .advance          (lane_advance[4]),
    .follow           (lane_follow[4]),
    .load             (beat_load),
    .keep             (lane_keep[4]),
    .locked           (lane_locked[4]),
    .has_word         (lane_has_word[4]),
    .head             (head_4),
    .skew_limit       (lane_skew_limit[4]),
    .head_limit       (lane_head_limit[4]),
    .backlog          (lane_backlog[4]),
    .overrun          (lane_overrun[4]),
    .moved            (lane_moved[4]),
    .read_word        (read_word_4)
  );

  assign lane_marker[4]         = head_4[34];
  assign lane_head[34*4 +: 34]  = head_4[33:0];
  assign lane_word[32*4 +: 32]  = read_word_4[31:0];
  assign lane_sync[2*4 +: 2]    = read_word_4[33:32];

  wire [34:0] head_5;
  wire [33:0] read_word_5;

  lmon_lane #(.DEPTH(DEPTH)) u_lane5 (
    .rx_clk           (rx_clk_5),
    .rx_rst_n         (rx_rst_n_5),
    .rx_data          (rx_data_5),
    .rx_sync          (rx_sync_5),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .core_rst_async_n (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .advance          (lane_advance[5]),
    .follow           (lane_follow[5]),
    .load             (beat_load),
    .keep             (lane_keep[5]),
    .locked           (lane_locked[5]),
    .has_word         (lane_has_word[5]),
    .head             (head_5),
    .skew_limit       (lane_skew_limit[5]),
    .head_limit       (lane_head_limit[5]),
    .backlog          (lane_backlog[5]),
    .overrun          (lane_overrun[5]),
    .moved            (lane_moved[5]),
    .read_word        (read_word_5)
  );

  assign lane_marker[5]         = head_5[34];
  assign lane_head[34*5 +: 34]  = head_5[33:0];
  assign lane_word[32*5 +: 32]  = read_word_5[31:0];
  assign lane_sync[2*5 +: 2]    = read_word_5[33:32];

  wire [34:0] head_6;
  wire [33:0] read_word_6;

  lmon_lane #(.DEPTH(DEPTH)) u_lane6 (
    .rx_clk           (rx_clk_6),
    .rx_rst_n         (rx_rst_n_6),
    .rx_data          (rx_data_6),
    .rx_sync          (rx_sync_6),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .core_rst_async_n (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .advance          (lane_advance[6]),
    .follow           (lane_follow[6]),
    .load             (beat_load),
    .keep             (lane_keep[6]),
    .locked           (lane_locked[6]),
    .has_word         (lane_has_word[6]),
    .head             (head_6),
    .skew_limit       (lane_skew_limit[6]),
    .head_limit       (lane_head_limit[6]),
    .backlog          (lane_backlog[6]),
    .overrun          (lane_overrun[6]),
    .moved            (lane_moved[6]),
    .read_word        (read_word_6)
  );

  assign lane_marker[6]         = head_6[34];
  assign lane_head[34*6 +: 34]  = head_6[33:0];
  assign lane_word[32*6 +: 32]  = read_word_6[31:0];
  assign lane_sync[2*6 +: 2]    = read_word_6[33:32];

  wire [34:0] head_7;
  wire [33:0] read_word_7;

  lmon_lane #(.DEPTH(DEPTH)) u_lane7 (
    .rx_clk           (rx_clk_7),
    .rx_rst_n         (rx_rst_n_7),
    .rx_data          (rx_data_7),
    .rx_sync          (rx_sync_7),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .core_rst_async_n (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .advance          (lane_advance[7]),
    .follow           (lane_follow[7]),
    .load             (beat_load),
    .keep             (lane_keep[7]),
    .locked           (lane_locked[7]),
    .has_word         (lane_has_word[7]),
    .head             (head_7),
    .skew_limit       (lane_skew_limit[7]),
    .head_limit       (lane_head_limit[7]),
    .backlog          (lane_backlog[7]),
    .overrun          (lane_overrun[7]),
    .moved            (lane_moved[7]),
    .read_word        (read_word_7)
  );

  assign lane_marker[7]         = head_7[34];
  assign lane_head[34*7 +: 34]  = head_7[33:0];
  assign lane_word[32*7 +: 32]  = read_word_7[31:0];
  assign lane_sync[2*7 +: 2]    = read_word_7[33:32];

  // ==========================================================================
  // Core units
  // ==========================================================================

  wire         beat_valid;
  wire [7:0]   beat_members;
  wire         port_aligned;
  wire [7:0]   active_lanes;
  wire         map_update;
  wire [23:0]  map_next;
  wire [1:0]   width_next;
  wire [11:0]  switch_sequence;
  wire         change_busy;
  wire [255:0] slot_word;
  wire         flit_ready;
  wire [511:0] flit;
  wire [4:0]   flit_ready_age;
  wire [1:0]   flit_ready_width;
  wire         flit_ready_switch;

  deskew_ctrl #(.DEPTH(DEPTH)) u_deskew (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .cfg_enable      (cfg_enable),
    .cfg_realign     (cfg_realign),
    .cfg_stall_limit (cfg_stall_limit),
    .change_busy     (change_busy),
    .locked          (lane_locked),
    .has_word        (lane_has_word),
    .head_marker     (lane_marker),
    .skew_limit      (lane_skew_limit),
    .head_limit      (lane_head_limit),
    .backlog         (lane_backlog),
    .overrun         (lane_overrun),
    .moved           (lane_moved),
    .active_lanes    (active_lanes),
    .advance         (lane_advance),
    .follow          (lane_follow),
    .keep            (lane_keep),
    .load            (beat_load),
    .beat_valid      (beat_valid),
    .members         (beat_members),
    .aligned         (port_aligned),
    .evt_lock_lost   (evt_lock_lost),
    .evt_lane_failed (evt_lane_failed),
    .evt_overrun     (evt_overrun),
    .evt_skew        (evt_skew),
    .evt_realign     (evt_realign),
    .evt_aligned     (evt_aligned),
    .stat_failed     (stat_failed)
  );

  lane_remap u_remap (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .map_update (map_update),
    .map_next   (map_next),
    .lane_word  (lane_word),
    .slot_word  (slot_word)
  );

  destripe u_destripe (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .aligned         (port_aligned),
    .load            (beat_load),
    .keep            (lane_keep),
    .head_marker     (lane_marker),
    .beat_valid      (beat_valid),
    .members         (beat_members),
    .active_lanes    (active_lanes),
    .lane_sync       (lane_sync),
    .slot_word       (slot_word),
    .map_update      (map_update),
    .width_next      (width_next),
    .switch_sequence (switch_sequence),
    .flit_end        (),
    .flit_ready      (flit_ready),
    .flit            (flit),
    .flit_age        (flit_ready_age),
    .flit_width      (flit_ready_width),
    .flit_switch     (flit_ready_switch)
  );

  width_tracker u_tracker (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .aligned          (port_aligned),
    .load             (beat_load),
    .keep             (lane_keep),
    .head             (lane_head),
    .beat_valid       (beat_valid),
    .members          (beat_members),
    .lane_sync        (lane_sync),
    .map_update       (map_update),
    .map_next         (map_next),
    .width_next       (width_next),
    .active_lanes     (active_lanes),
    .active_map       (stat_map),
    .active_width     (stat_width),
    .switch_sequence  (switch_sequence),
    .change_busy      (change_busy),
    .evt_width_change (evt_width_change),
    .evt_protocol     (evt_protocol),
    .evt_suspect      (evt_suspect)
  );

  flit_check u_check (
    .clk                 (core_clock),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .flit_ready          (flit_ready),
    .flit                (flit),
    .age                 (flit_ready_age),
    .width               (flit_ready_width),
    .switch_differs      (flit_ready_switch),
    .flit_valid          (flit_valid),
    .flit_data           (flit_data),
    .flit_kind           (flit_kind),
    .flit_age            (flit_age),
    .flit_width          (flit_width),
    .evt_switch_mismatch (evt_switch_mismatch)
  );

  assign stat_aligned = port_aligned;
  assign stat_locked  = lane_locked;

endmodule
