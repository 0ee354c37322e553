// ============================================================================
// width_tracker.v : width-change messages and the active lane map
// ============================================================================

module width_tracker (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              aligned,
  input              load,
  input      [7:0]   keep,
  input      [271:0] head,
  input              beat_valid,
  input      [7:0]   members,
  input      [15:0]  lane_sync,

  output             map_update,
  output     [23:0]  map_next,
  output     [1:0]   width_next,
  output reg [7:0]   active_lanes,
  output reg [23:0]  active_map,
  output reg [1:0]   active_width,
  output reg [11:0]  switch_sequence,
  output             change_busy,

  output reg         evt_width_change,
  output reg         evt_protocol,
  output reg [7:0]   evt_suspect
);

  localparam [1:0]  STATE_IDLE   = 2'd0;
  localparam [1:0]  STATE_FIRST  = 2'd1;
  localparam [1:0]  STATE_SECOND = 2'd2;
  localparam [23:0] MAP_RESET    = 24'hFAC688;
  localparam [1:0]  WIDTH_X8     = 2'd0;
  localparam [1:0]  WIDTH_X4     = 2'd1;
  localparam [1:0]  WIDTH_X2     = 2'd2;
  localparam [1:0]  WIDTH_INVALID = 2'd3;
  localparam [1:0]  SYNC_CONTROL = 2'b10;

  // ==========================================================================
  // Map checks
  // ==========================================================================

  function [7:0] lanes_of;
    input [1:0]  width;
    input [23:0] map;
    integer      slot;
    begin
      lanes_of = 8'd0;
      for (slot = 0; slot < 8; slot = slot + 1)
        if (width == WIDTH_X8 || (width == WIDTH_X4 && slot < 4) || slot < 2)
          lanes_of[map[3*slot +: 3]] = 1'b1;
    end
  endfunction

  function map_valid;
    input [1:0]  width;
    input [23:0] map;
    integer      first;
    integer      other;
    integer      slots;
    begin
      slots     = (width == WIDTH_X8) ? 8 : (width == WIDTH_X4) ? 4 : 2;
      map_valid = width != WIDTH_INVALID;
      for (first = 0; first < 8; first = first + 1)
        for (other = first + 1; other < 8; other = other + 1)
          if (other < slots && map[3*first +: 3] == map[3*other +: 3])
            map_valid = 1'b0;
    end
  endfunction

  // ==========================================================================
  // Lane copies
  // ==========================================================================

  wire [7:0]  read_start;
  wire [7:0]  read_second;
  wire [7:0]  read_third;
  wire [7:0]  read_good;
  wire [41:0] copy [0:7];

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_copy
      wire [17:0] fields;
      wire [23:0] map;

      message_copy u_copy (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .load    (load),
        .keep    (keep[lane]),
        .head    (head[34*lane +: 34]),
        .start   (read_start[lane]),
        .second  (read_second[lane]),
        .third   (read_third[lane]),
        .good    (read_good[lane]),
        .fields  (fields),
        .map     (map)
      );

      assign copy[lane] = {fields, map};
    end
  endgenerate

  // Copies are kept for every lane of the read set and selected one cycle
  // later by the active map. A map that switches in the cycle that loads a
  // beat is then already the one that judges it.
  wire [7:0] counted = members & active_lanes;
  wire [7:0] start   = read_start & active_lanes;
  wire [7:0] second  = read_second & active_lanes;
  wire [7:0] third   = read_third & active_lanes;
  wire [7:0] good    = read_good & active_lanes;

  // ==========================================================================
  // Acceptance
  // ==========================================================================

  // Good copies agree when, bit by bit, the OR over them equals the AND over
  // them. The OR is then the accepted message.
  reg [41:0] copy_or;
  reg [41:0] copy_and;
  integer    index;

  always @(*) begin
    copy_or  = 42'd0;
    copy_and = {42{1'b1}};
    for (index = 0; index < 8; index = index + 1) begin
      copy_or  = copy_or  | ({42{good[index]}} & copy[index]);
      copy_and = copy_and & ({42{~good[index]}} | copy[index]);
    end
  end

  wire [1:0]  message_width    = copy_or[41:40];
  wire [3:0]  message_lead     = copy_or[39:36];
  wire [11:0] message_sequence = copy_or[35:24];
  wire [23:0] message_map      = copy_or[23:0];

  reg         pending;
  reg  [23:0] pending_map;
  reg  [1:0]  pending_width;
  reg  [11:0] pending_sequence;
  reg  [1:0]  state;
  wire        any_start  = |start;
  wire        any_second = |second;
  wire        any_third  = |third;
  wire        evaluate   = aligned & beat_valid & (state == STATE_SECOND) & any_third;
  wire        agree      = copy_or == copy_and;
  wire        accept     = evaluate & ~pending & (|good) & agree &
                           map_valid(message_width, message_map);
  wire        immediate  = accept & (message_lead == 4'd0);

  assign change_busy = pending | (state != STATE_IDLE);

  // ==========================================================================
  // Message sequence
  // ==========================================================================

  reg out_of_order;

  always @(*) begin
    out_of_order = 1'b0;
    if (aligned && beat_valid) begin
      case (state)
        STATE_IDLE   : out_of_order = ~any_start & (any_second | any_third);
        STATE_FIRST  : out_of_order = ~any_second;
        default      : out_of_order = ~any_third;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !aligned)
      state <= STATE_IDLE;
    else if (beat_valid) begin
      case (state)
        STATE_IDLE   : state <= any_start ? STATE_FIRST : STATE_IDLE;
        STATE_FIRST  : state <= any_second ? STATE_SECOND : any_start ? STATE_FIRST : STATE_IDLE;
        default      : state <= any_start & ~any_third ? STATE_FIRST : STATE_IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Lead count
  // ==========================================================================

  // The lead counts flits of the far end's map. Its lanes, the carriers,
  // are first the lanes of the read set that carried a message type in any
  // of the message's three beats. Lanes outside the link's map carry idles
  // there. The first lead beat is the first beat after word 2 in which
  // fewer than half of the carriers read with it carry a control header,
  // as destripe judges beats under the active map, so a header hit on a
  // minority of them, in a lead beat or in an idle beat before it, moves
  // neither the start nor the count. In that beat the lanes that carry a
  // data header join the carriers, which restores a copy whose three
  // words were all mistyped, while a hit header (00 or 11) removes no lane.
  // When the carriers are the active map's lanes of the read set, the flit
  // length is that of the active width. Otherwise the port's map is out of
  // step with the link's (after a core reset or a cancelled change), and
  // the width is taken from the number of carriers, rounded up to 2, 4 or 8
  // so that a failed lane does not shorten the flit.
  localparam [1:0] SYNC_DATA = 2'b01;

  function [3:0] lane_count;
    input [7:0] lanes;
    integer     slot;
    begin
      lane_count = 4'd0;
      for (slot = 0; slot < 8; slot = slot + 1)
        lane_count = lane_count + {3'd0, lanes[slot]};
    end
  endfunction

  reg  [6:0] lead_beats;
  reg  [7:0] lead_lanes;
  reg        lead_found;
  reg  [7:0] data_lanes;
  integer    carrier;

  // Lanes of the read set with a message type in the beats of the message
  // so far, including the current beat. While no change is pending the
  // carriers are not used, and their register collects these lanes.
  wire [7:0] typed_lanes = ((state == STATE_IDLE) ? 8'd0 : lead_lanes) |
                           read_start | read_second | read_third;

  always @(*) begin
    for (carrier = 0; carrier < 8; carrier = carrier + 1)
      data_lanes[carrier] = members[carrier] && (lane_sync[2*carrier +: 2] == SYNC_DATA);
  end

  // A beat counts when fewer than half of the carriers read with it have a
  // control header.
  reg [7:0] lead_read;
  reg [7:0] lead_control;

  always @(*) begin
    lead_read = members & lead_lanes;
    for (carrier = 0; carrier < 8; carrier = carrier + 1)
      lead_control[carrier] = lead_read[carrier] && (lane_sync[2*carrier +: 2] == SYNC_CONTROL);
  end

  wire       lead_data  = aligned & beat_valid &
                          ({lane_count(lead_control), 1'b0} < {1'b0, lane_count(lead_read)});
  wire       lead_start = pending & ~lead_found & lead_data;
  wire       lead_beat  = lead_found & lead_data;
  wire [7:0] carried    = members & (lead_lanes | data_lanes);
  wire [3:0] carriers   = lane_count(carried);
  wire [1:0] lead_width = (carried == counted) ? active_width :
                          (carriers > 4'd4)  ? WIDTH_X8 :
                          (carriers > 4'd2)  ? WIDTH_X4 : WIDTH_X2;
  wire [3:0] lead_flits = lead_beats[3:0];
  wire [6:0] lead_total = (lead_width == WIDTH_X8) ? {2'd0, lead_flits, 1'b0} :
                          (lead_width == WIDTH_X4) ? {1'd0, lead_flits, 2'b0} :
                                                     {lead_flits, 3'b0};
  wire count_switch = pending & lead_beat & (lead_beats == 7'd1);

  // ==========================================================================
  // Switching
  // ==========================================================================

  assign map_update = immediate | count_switch;
  assign map_next   = count_switch ? pending_map : message_map;
  assign width_next = count_switch ? pending_width : message_width;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending          <= 1'b0;
      lead_beats       <= 7'd0;
      lead_found       <= 1'b0;
      evt_width_change <= 1'b0;
      evt_protocol     <= 1'b0;
      evt_suspect      <= 8'd0;
    end
    else begin
      if (!aligned || count_switch)
        pending <= 1'b0;
      else if (accept && !immediate)
        pending <= 1'b1;

      // The lead is held in flits until the first lead beat gives its width,
      // and that beat is counted at once.
      if (accept)
        lead_beats <= {3'd0, message_lead};
      else if (lead_start)
        lead_beats <= lead_total - 7'd1;
      else if (pending && lead_beat)
        lead_beats <= lead_beats - 7'd1;

      if (accept)
        lead_found <= 1'b0;
      else if (lead_start)
        lead_found <= 1'b1;

      evt_width_change <= map_update;
      evt_protocol     <= out_of_order | (evaluate & ~accept);
      evt_suspect      <= {8{accept}} & counted & ~good;
    end
  end

  // The active map's clock runs only in cycles that reset or switch it, and
  // the pending message's only in cycles that accept one.
  wire active_clk;
  wire pending_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (!rst_n | map_update),
    .test_enable (scan_en),
    .gclk        (active_clk)
  );

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (pending_clk)
  );

  always @(posedge active_clk) begin
    if (!rst_n) begin
      active_map      <= MAP_RESET;
      active_width    <= WIDTH_X8;
      active_lanes    <= 8'hFF;
      switch_sequence <= 12'd0;
    end
    else begin
      active_map      <= map_next;
      active_width    <= width_next;
      active_lanes    <= lanes_of(width_next, map_next);
      switch_sequence <= count_switch ? pending_sequence : message_sequence;
    end
  end

  always @(posedge pending_clk) begin
    pending_map      <= message_map;
    pending_width    <= message_width;
    pending_sequence <= message_sequence;
  end

  always @(posedge clk) begin
    if (accept || (beat_valid && !pending))
      lead_lanes <= typed_lanes;
    else if (lead_start)
      lead_lanes <= carried;
  end

endmodule
