// ============================================================================
// event_stamp.v : record stamping and lane-event merging for one port
// ============================================================================

module event_stamp (
  input              clk,
  input              rst_n,
  input              trace_enable,
  input              match_filter,
  input      [47:0]  now,
  input      [41:0]  now_upper_minus_one,

  input              shadow_record_valid,
  input      [2:0]   shadow_record_code,
  input      [11:0]  shadow_record_sequence,
  input      [33:0]  shadow_record_detail,
  input      [4:0]   shadow_record_age,

  input      [7:0]   lock_lost,
  input      [7:0]   lane_failed,
  input      [7:0]   overrun,
  input      [7:0]   suspect,
  input              skew,
  input              realign,
  input              aligned,
  input              width_change,
  input              protocol,
  input              switch_mismatch,
  input      [1:0]   active_width,

  output reg         flit_record_valid,
  output reg [96:0]  flit_record,
  input              flit_record_taken,

  output reg         lane_record_valid,
  output     [87:0]  lane_record,
  input              lane_record_taken,
  output             lane_record_made
);

  // Cycles from flit_valid at the partition to the shadow's record output.
  localparam [5:0] SHADOW_DELAY = 6'd4;

  // ==========================================================================
  // Flit record
  // ==========================================================================

  // The stamp is the read of the flit's first beat: the flit_valid cycle
  // minus flit_age. The offset stays below 64, so at most one borrow reaches
  // the upper bits.
  wire [5:0]  flit_offset     = {1'b0, shadow_record_age} + SHADOW_DELAY;
  wire [6:0]  flit_difference = {1'b0, now[5:0]} - {1'b0, flit_offset};
  wire [47:0] flit_stamp      = {flit_difference[6] ? now_upper_minus_one : now[47:6], flit_difference[5:0]};

  // With the match filter on, a replay match (code 01) sets no record
  // valid. The record is still loaded, so that only the valid bit changes.
  wire flit_record_filtered = match_filter & (shadow_record_code == 3'h1);

  always @(posedge clk) begin
    if (!rst_n)
      flit_record_valid <= 1'b0;
    else if (shadow_record_valid & trace_enable & !flit_record_filtered)
      flit_record_valid <= 1'b1;
    else if (flit_record_taken)
      flit_record_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (shadow_record_valid)
      flit_record <= {shadow_record_code, flit_stamp, shadow_record_sequence, shadow_record_detail};
  end

  // ==========================================================================
  // Lane record
  // ==========================================================================

  // Pulses that arrive while a lane record waits are ORed into it, and it
  // keeps the stamp of the first of them. Without trace enable nothing
  // waits, so every cycle with a pulse counts as one record.
  wire [37:0] pulses     = {switch_mismatch, protocol, width_change, aligned, realign, skew,
                            suspect, overrun, lane_failed, lock_lost};
  wire        any_pulse  = |pulses;
  wire        lane_free  = !lane_record_valid | lane_record_taken;

  reg  [37:0] lane_bits;
  reg  [1:0]  lane_width;
  reg  [47:0] lane_stamp;

  assign lane_record_made = any_pulse & lane_free;
  assign lane_record      = {lane_stamp, lane_width, lane_bits};

  always @(posedge clk) begin
    if (!rst_n)
      lane_record_valid <= 1'b0;
    else if (any_pulse & trace_enable)
      lane_record_valid <= 1'b1;
    else if (lane_record_taken)
      lane_record_valid <= 1'b0;
  end

  always @(posedge clk) begin
    if (any_pulse) begin
      lane_bits  <= lane_free ? pulses : lane_bits | pulses;
      lane_width <= active_width;
    end
    if (lane_record_made)
      lane_stamp <= now;
  end

endmodule
