// ============================================================================
// lmon_lane.v : one lane column, aligner and elastic buffer
// ============================================================================

module lmon_lane #(
  parameter DEPTH = 12
) (
  input         rx_clk,
  input         rx_rst_n,
  input  [31:0] rx_data,
  input  [1:0]  rx_sync,

  input         core_clk,
  input         core_rst_n,
  input         core_rst_async_n,

  input         scan_clk,
  input         scan_en,
  input         test_mode,

  input         advance,
  input         follow,
  input         load,
  input         keep,
  output        locked,
  output        has_word,
  output [34:0] head,
  output        skew_limit,
  output        head_limit,
  output        backlog,
  output        overrun,
  output        moved,
  output [33:0] read_word
);

  // ==========================================================================
  // Lane clock and resets
  // ==========================================================================

  wire lane_clk;
  wire lane_rst_n;
  wire pointer_rst_n;

  clock_mux u_clock_mux (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (lane_clk)
  );

  reset_sync u_lane_reset (
    .clk       (lane_clk),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (lane_rst_n)
  );

  // The core reset also clears the write pointer, through its own copy in
  // the lane domain, so that both pointers of the pair restart together.
  reset_sync u_core_reset (
    .clk       (lane_clk),
    .arst_n    (core_rst_async_n),
    .test_mode (test_mode),
    .rst_n     (pointer_rst_n)
  );

  // A lane whose clock has not run since power-up or since the last core
  // reset still holds the lock flag, write pointer and entries of that time.
  // The core side keeps its lock synchronizer and the read side of the
  // buffer in reset until the lane's copy of the reset has been released,
  // which clears the write pointer first.
  wire pointer_cleared;
  wire read_rst_n = core_rst_n & pointer_cleared;

  sync_cell #(.WIDTH(1)) u_clear_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (pointer_rst_n),
    .q     (pointer_cleared)
  );

  // ==========================================================================
  // Aligner
  // ==========================================================================

  wire        lane_locked;
  wire        write_valid;
  wire [34:0] write_entry;
  wire        writing;
  wire        marker_enable;

  lane_align u_align (
    .clk           (lane_clk),
    .rst_n         (lane_rst_n),
    .rx_data       (rx_data),
    .rx_sync       (rx_sync),
    .writing       (writing),
    .marker_enable (marker_enable),
    .locked        (lane_locked),
    .write_valid   (write_valid),
    .write_entry   (write_entry)
  );

  sync_cell #(.WIDTH(1)) u_lock_sync (
    .clk   (core_clk),
    .rst_n (read_rst_n),
    .d     (lane_locked),
    .q     (locked)
  );

  // ==========================================================================
  // Elastic buffer
  // ==========================================================================

  elastic_buffer #(.DEPTH(DEPTH)) u_buffer (
    .scan_en     (scan_en),
    .write_clk   (lane_clk),
    .write_rst_n (pointer_rst_n),
    .write_valid (write_valid),
    .write_entry (write_entry),
    .writing     (writing),
    .read_clk    (core_clk),
    .read_rst_n  (read_rst_n),
    .advance     (advance),
    .follow      (follow),
    .load        (load),
    .keep        (keep),
    .has_word    (has_word),
    .head        (head),
    .skew_limit  (skew_limit),
    .head_limit  (head_limit),
    .backlog     (backlog),
    .overrun     (overrun),
    .moved       (moved),
    .read_word   (read_word)
  );

  // ==========================================================================
  // Stopped lane clock
  // ==========================================================================

  // A locked lane writes on every lane edge, so its synchronized write
  // pointer never stands still for two core cycles while its clock runs.
  // When it does, stop_seen_n clears u_stop_sync at once, without a lane
  // edge, and the aligner masks the marker flag of the two words it took
  // before the stop. A two-stage synchronizer would pass the request only
  // after those words had been written.
  reg [1:0] still_cycles;
  reg       stop_seen_n;

  always @(posedge core_clk) begin
    if (!core_rst_n || !locked || moved)
      still_cycles <= 2'd0;
    else if (still_cycles != 2'd2)
      still_cycles <= still_cycles + 2'd1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      stop_seen_n <= 1'b1;
    else
      stop_seen_n <= ~(locked & ~moved & (still_cycles == 2'd1));
  end

  reset_sync u_stop_sync (
    .clk       (lane_clk),
    .arst_n    (stop_seen_n),
    .test_mode (test_mode),
    .rst_n     (marker_enable)
  );

endmodule
