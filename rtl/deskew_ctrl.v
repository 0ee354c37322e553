// ============================================================================
// deskew_ctrl.v : read set, lockstep reads, alignment and watchdog
// ============================================================================

module deskew_ctrl #(
  parameter DEPTH = 12
) (
  input            clk,
  input            rst_n,

  input            cfg_enable,
  input            cfg_realign,
  input      [7:0] cfg_stall_limit,
  input            change_busy,

  input      [7:0] locked,
  input      [7:0] has_word,
  input      [7:0] head_marker,
  input      [7:0] skew_limit,
  input      [7:0] head_limit,
  input      [7:0] backlog,
  input      [7:0] overrun,
  input      [7:0] moved,
  input      [7:0] active_lanes,

  output     [7:0] advance,
  output     [7:0] follow,
  output     [7:0] keep,
  output           load,
  output reg       beat_valid,
  output reg [7:0] members,
  output reg       aligned,

  output reg [7:0] evt_lock_lost,
  output reg [7:0] evt_lane_failed,
  output     [7:0] evt_overrun,
  output           evt_skew,
  output reg       evt_realign,
  output reg       evt_aligned,
  output     [7:0] stat_failed
);

  // ==========================================================================
  // Port enable
  // ==========================================================================

  // The top drives cfg_enable half a period into the cycle, too late for
  // the read-pointer logic behind it, so it is registered first.
  reg enable;

  always @(posedge clk) begin
    if (!rst_n)
      enable <= 1'b0;
    else
      enable <= cfg_enable;
  end

  // ==========================================================================
  // Lane state
  // ==========================================================================

  // A lane is out (its buffer follows the write pointer), searching (it
  // discards words until a marker is at its head, then holds), or in the
  // read set.
  reg  [7:0] in_set;
  reg  [7:0] searching;
  reg  [7:0] stall_failed;
  reg  [7:0] overrun_flag;
  reg        skew_flag;
  reg        align_go;

  // A lane searches from its first eligible cycle, so that lanes that become
  // eligible together start from their pointers of one cycle and none of
  // them passes a marker that arrives in that cycle.
  wire [7:0] eligible = {8{enable}} & locked & ~stall_failed;
  wire [7:0] starting = eligible & ~in_set & ~searching;
  wire [7:0] seeking  = searching | starting;
  wire [7:0] holding  = has_word & head_marker;
  wire [7:0] reading  = in_set & eligible;

  // ==========================================================================
  // Realignment
  // ==========================================================================

  // A REALIGN request is registered and then waits while a width change is
  // in progress, so that the lead is still counted and the map moves at the
  // named boundary. The register also keeps the late cfg_realign input off
  // the read-pointer paths.
  reg  realign_request;

  wire any_member  = |in_set;
  wire realign_now = enable & ((realign_request & ~change_busy) | skew_flag |
                                   (aligned & (|(overrun_flag & active_lanes) | ~any_member)));

  always @(posedge clk) begin
    if (!rst_n || !enable)
      realign_request <= 1'b0;
    else if (cfg_realign)
      realign_request <= 1'b1;
    else if (realign_now)
      realign_request <= 1'b0;
  end

  // A realignment leaves the read pointers where they are, so every lane
  // searches on from the same beat and no buffer drops a marker that a later
  // lane has still to write. After a skew error or an overrun the pointers
  // no longer stand at one beat, and every buffer is emptied first.
  wire       realign_flush = skew_flag | (|(overrun_flag | (in_set & overrun)));
  wire [7:0] search_on     = (in_set | searching) & {8{~realign_flush}};

  // ==========================================================================
  // Alignment
  // ==========================================================================

  // Every locked lane that is not failed must hold a marker. The decision is
  // registered and the marker beat is read one cycle later, which is safe
  // because a holding lane does not move in between.
  //
  // skew_limit measures skew while the last lane to find its marker holds
  // one word. A realignment that keeps the read pointers starts the search
  // with the lockstep fill, and a searching lane gains on its writer only
  // about one word in sixteen cycles, so the last lane may hold its marker
  // with a word behind it. While every lane holds two words or more, the
  // limit is therefore one word higher, head_limit, the most a lane may
  // hold when the alignment is decided.
  wire any_eligible = |eligible;
  wire all_holding  = &(~eligible | (seeking & holding));
  wire lean_lane    = |(eligible & ~backlog);
  wire [7:0] search_limit = lean_lane ? skew_limit : head_limit;
  wire skew_seen    = |(eligible & seeking & holding & search_limit);
  wire align_read   = align_go & ~realign_now;

  // ==========================================================================
  // Lockstep reads and joining
  // ==========================================================================

  // The read set holds its marker beat while a trailing lane has no marker
  // at its head yet, so that a lane behind the read set still joins there.
  // The hold ends once a member has reached the skew limit, which keeps the
  // members inside the deskew range.
  //
  // A lane trails only when neither its start nor a marker at its head
  // falls within the last DEPTH - 1 cycles. A lane whose marker leads the
  // read set's has met it fewer cycles before the marker beat, and one that
  // regained lock after its own marker passed has started too recently.
  // Holding for such a lane would build a backlog that drains by only one
  // word in sixteen cycles and ages its next marker out as well. The lanes
  // share one count of cycles since the last such event, so a lane is
  // recent for at least DEPTH - 1 cycles and may stay so longer.
  localparam [3:0] TRAIL_CYCLES = DEPTH - 1;

  reg  [7:0] recent;
  reg  [3:0] quiet_count;
  wire       late_copy;
  wire [7:0] search_event = eligible & seeking & (starting | (holding & ~backlog & ~{8{late_copy}})) & ~recent;
  wire       quiet_end    = (quiet_count == TRAIL_CYCLES - 4'd1) & ~(|search_event);

  always @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= 4'd0;
      recent      <= 8'd0;
    end
    else begin
      if (|search_event)
        quiet_count <= 4'd0;
      else if (quiet_count != TRAIL_CYCLES)
        quiet_count <= quiet_count + 4'd1;

      recent <= quiet_end ? 8'd0 : ((recent & eligible & seeking) | search_event);
    end
  end

  // Search from emptied buffers
  //
  // A search that starts from following buffers starts at one instant, not
  // at one beat: a marker that reached some lanes just before that instant
  // was passed there and is held by the others. When the first marker held
  // in a realignment arrives within DEPTH - 3 cycles of a lane's start, the
  // held markers are dropped on every lane once they reach the skew limit,
  // and the port aligns on the next marker without a skew error.
  localparam [3:0] CUT_CYCLES = DEPTH - 3;

  reg        start_last;
  reg        cut_marker;
  wire       cut_skew = enable & ~realign_now & ~aligned & ~align_go & skew_seen;
  wire       cut_drop = cut_skew & cut_marker;

  always @(posedge clk) begin
    if (!rst_n || !enable) begin
      start_last <= 1'b0;
      cut_marker <= 1'b0;
    end
    else begin
      if (|search_event)
        start_last <= |(search_event & starting);

      if (realign_now || align_read || cut_drop)
        cut_marker <= 1'b0;
      else if (!aligned && start_last && quiet_count < CUT_CYCLES && |(eligible & seeking & holding))
        cut_marker <= 1'b1;
    end
  end

  reg        member_at_limit;
  wire [7:0] trailing    = eligible & seeking & ~holding & ~recent;
  wire       set_marker  = &(~reading | holding);
  wire       join_hold   = aligned & set_marker & (|trailing) & ~member_at_limit;

  always @(posedge clk) begin
    member_at_limit <= |(in_set & skew_limit);
  end

  // No beat is read while a member's overrun compare is set, because the
  // word at its head may already have been replaced by the writer.
  wire       lockstep    = aligned & any_member & ~realign_now & (&(~reading | has_word)) &
                           ~(|(reading & overrun)) & ~join_hold;
  wire       marker_beat = &(~reading | head_marker);
  wire [7:0] joiner      = eligible & seeking & holding;
  wire [7:0] joining     = ({8{lockstep & marker_beat}} & joiner & ~skew_limit) |
                           ({8{align_read}} & joiner & searching);

  // Late copies
  //
  // A marker that reaches a searching lane's head within DEPTH - 3 cycles
  // after the read set read its marker beat is a late copy of that beat:
  // markers are at least 2 x DEPTH - 7 blocks apart, so it cannot be an
  // early copy of the next one. The lane drops it at once, does not count
  // as recent for it, and so trails at the next marker beat, where the
  // read set waits for it. Held instead, the copy would age out only at
  // the skew limit and leave a backlog that keeps the lane's later markers
  // behind the read set's.
  localparam [3:0] LATE_CYCLES = DEPTH - 3;

  reg  [3:0] late_count;
  wire       marker_read = (lockstep & marker_beat) | align_read;

  assign late_copy = aligned & (|late_count);

  always @(posedge clk) begin
    if (!rst_n || realign_now)
      late_count <= 4'd0;
    else if (marker_read)
      late_count <= LATE_CYCLES;
    else if (late_count != 4'd0)
      late_count <= late_count - 4'd1;
  end

  // A joiner whose marker has aged past the deskew range, or is a late
  // copy, drops it and looks for the next one. A realignment that keeps the
  // read pointers starts the search in its own cycle, so that no lane gains
  // a word there. One that meets the alignment read, which it suppresses,
  // drops the held markers too: the lanes then search on from one beat, as
  // if that beat had been read, and align at the next marker.
  wire [7:0] discard = (eligible & seeking & has_word & ~joining &
                        (~head_marker | ({8{aligned}} & (skew_limit | {8{late_copy}})))) |
                       ({8{realign_now}} & eligible & search_on & has_word &
                        (~head_marker | {8{align_go}})) |
                       ({8{cut_drop}} & eligible & seeking & holding);

  // A realignment that empties the buffers does so in its own cycle.
  assign load    = lockstep | align_read;
  assign keep    = reading | joining;
  assign advance = ({8{load}} & keep) | discard;
  assign follow  = (~in_set & ~searching & ~eligible) | {8{realign_now & realign_flush}};

  integer lane;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_set    <= 8'd0;
      searching <= 8'd0;
    end
    else begin
      for (lane = 0; lane < 8; lane = lane + 1) begin
        if (!eligible[lane]) begin
          in_set[lane]    <= 1'b0;
          searching[lane] <= 1'b0;
        end
        else if (realign_now) begin
          in_set[lane]    <= 1'b0;
          searching[lane] <= search_on[lane];
        end
        else if (in_set[lane]) begin
          in_set[lane]    <= ~overrun_flag[lane];
        end
        else begin
          in_set[lane]    <= joining[lane];
          searching[lane] <= ~joining[lane];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      aligned      <= 1'b0;
      align_go     <= 1'b0;
      skew_flag    <= 1'b0;
      overrun_flag <= 8'd0;
      beat_valid   <= 1'b0;
      evt_realign  <= 1'b0;
      evt_aligned  <= 1'b0;
    end
    else begin
      if (!enable || realign_now)
        aligned <= 1'b0;
      else if (align_read)
        aligned <= 1'b1;

      align_go     <= enable & ~realign_now & ~aligned & ~align_go &
                      any_eligible & all_holding & ~skew_seen;
      skew_flag    <= cut_skew & ~cut_marker;
      overrun_flag <= in_set & overrun & ~overrun_flag & ~{8{realign_now}};
      beat_valid   <= load;
      evt_realign  <= realign_now;
      evt_aligned  <= align_read;
    end
  end

  always @(posedge clk) begin
    members <= keep;
  end

  assign evt_overrun = overrun_flag;
  assign evt_skew    = skew_flag;
  assign stat_failed = ~in_set;

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  // With a limit inside the deskew range a member that holds up the read
  // set is failed as soon as another member reaches the skew limit. A lead
  // of up to DEPTH - 5 words leaves too few cycles for the count, and a
  // running lane never empties while a member holds DEPTH - 3 words. A
  // failed lane stays failed until its write pointer moves again.
  localparam [7:0] SHORT_LIMIT = DEPTH - 5;

  wire       limit_on    = |cfg_stall_limit;
  wire       limit_short = cfg_stall_limit <= SHORT_LIMIT;
  wire       any_moved   = |moved;
  wire       set_full    = |(in_set & skew_limit);
  reg  [7:0] stall_count [0:7];
  reg  [7:0] stall_failed_next;

  always @(*) begin
    for (lane = 0; lane < 8; lane = lane + 1)
      stall_failed_next[lane] = limit_on & locked[lane] &
                                ((~moved[lane] & ((stall_count[lane] >= cfg_stall_limit) | stall_failed[lane])) |
                                 (limit_short & set_full & in_set[lane] & ~has_word[lane]));
  end

  always @(posedge clk) begin
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (!rst_n || !limit_on || moved[lane] || !locked[lane])
        stall_count[lane] <= 8'd0;
      else if (any_moved && !(&stall_count[lane]))
        stall_count[lane] <= stall_count[lane] + 8'd1;
    end
  end

  // ==========================================================================
  // Lane events
  // ==========================================================================

  reg [7:0] locked_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      stall_failed    <= 8'd0;
      locked_last     <= 8'd0;
      evt_lock_lost   <= 8'd0;
      evt_lane_failed <= 8'd0;
    end
    else begin
      stall_failed    <= stall_failed_next;
      locked_last     <= locked;
      evt_lock_lost   <= locked_last & ~locked;
      evt_lane_failed <= stall_failed_next & ~stall_failed;
    end
  end

endmodule
