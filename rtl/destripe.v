// ============================================================================
// destripe.v : beat classification and flit assembly
// ============================================================================

module destripe (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              aligned,
  input              load,
  input      [7:0]   keep,
  input      [7:0]   head_marker,
  input              beat_valid,
  input      [7:0]   members,
  input      [7:0]   active_lanes,
  input      [15:0]  lane_sync,
  input      [255:0] slot_word,
  input              map_update,
  input      [1:0]   width_next,
  input      [11:0]  switch_sequence,

  output             flit_end,
  output reg         flit_ready,
  output     [511:0] flit,
  output reg [4:0]   flit_age,
  output reg [1:0]   flit_width,
  output reg         flit_switch
);

  localparam [1:0] SYNC_CONTROL = 2'b10;
  localparam [1:0] WIDTH_X8     = 2'd0;
  localparam [1:0] WIDTH_X4     = 2'd1;
  localparam [1:0] WIDTH_X2     = 2'd2;
  localparam [4:0] AGE_FIRST    = 5'd4;
  localparam [4:0] AGE_MAX      = 5'd31;

  // ==========================================================================
  // Beat classification
  // ==========================================================================

  // A control beat has control headers on at least half of the active-map
  // lanes that were read with it.
  reg [7:0] considered;
  reg [7:0] control;
  reg [3:0] considered_count;
  reg [3:0] control_count;
  integer   lane;

  always @(*) begin
    considered       = members & active_lanes;
    considered_count = 4'd0;
    control_count    = 4'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      control[lane]    = considered[lane] && (lane_sync[2*lane +: 2] == SYNC_CONTROL);
      considered_count = considered_count + {3'd0, considered[lane]};
      control_count    = control_count + {3'd0, control[lane]};
    end
  end

  wire control_beat = {control_count, 1'b0} >= {1'b0, considered_count};

  wire data_beat = aligned & beat_valid & ~control_beat;

  // A marker beat has a marker on every lane that was read with it. The
  // head flags are registered only with the read: a lane of the read set
  // may have no word in a cycle without one, and its head is then the entry
  // that its lane clock writes next.
  reg marker_read;

  always @(posedge clk) begin
    if (load)
      marker_read <= &(~keep | head_marker);
  end

  wire marker_beat = beat_valid & marker_read;

`ifndef SYNTHESIS
  // Between reads a lane of keep may have no word, and its head is then an
  // entry that its lane clock may be writing, so the flags must hold.
  reg load_last   = 1'b0;
  reg marker_last = 1'b0;
  reg loaded      = 1'b0;

  always @(posedge clk) begin
    if (loaded && !load_last && !scan_en)
      assert (marker_read === marker_last)
        else $error("destripe %m: marker flags loaded without a read");
    load_last   <= load;
    marker_last <= marker_read;
    loaded      <= loaded | load;
  end
`endif

  // ==========================================================================
  // Width and beat position
  // ==========================================================================

  reg        width_x8;
  reg        width_x4;
  reg        width_x2;
  reg  [7:0] beat_index;

  wire last_beat = (width_x8 & beat_index[1]) |
                   (width_x4 & beat_index[3]) |
                   (width_x2 & beat_index[7]);

  assign flit_end = data_beat & last_beat;

  always @(posedge clk) begin
    if (!rst_n) begin
      width_x8 <= 1'b1;
      width_x4 <= 1'b0;
      width_x2 <= 1'b0;
    end
    else if (map_update) begin
      width_x8 <= width_next == WIDTH_X8;
      width_x4 <= width_next == WIDTH_X4;
      width_x2 <= width_next == WIDTH_X2;
    end
  end

  // Framing restarts at every marker beat and whenever a map applies. A
  // partly assembled flit is dropped there, so a misread header costs
  // flits only up to the next marker. The restarts are kept out of the
  // reset term, where they would load aligned on its path to stat_aligned.
  always @(posedge clk) begin
    if (!rst_n || !aligned)
      beat_index <= 8'd1;
    else if (marker_beat || map_update || flit_end)
      beat_index <= 8'd1;
    else if (data_beat)
      beat_index <= {beat_index[6:0], 1'b0};
  end

  // ==========================================================================
  // Flit register
  // ==========================================================================

  // Word w is written by beat w/W from slot w mod W.
  genvar word;
  generate
    for (word = 0; word < 16; word = word + 1) begin : g_word
      wire        word_clk;
      reg  [31:0] value;

      wire enable = data_beat & ((width_x8 & beat_index[word / 8]) |
                                 (width_x4 & beat_index[word / 4]) |
                                 (width_x2 & beat_index[word / 2]));

      wire [31:0] source = ({32{width_x8}} & slot_word[32*(word % 8) +: 32]) |
                           ({32{width_x4}} & slot_word[32*(word % 4) +: 32]) |
                           ({32{width_x2}} & slot_word[32*(word % 2) +: 32]);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      always @(posedge word_clk) begin
        value <= source;
      end

      assign flit[32*word +: 32] = value;
    end
  endgenerate

  // ==========================================================================
  // Flit age and tags
  // ==========================================================================

  // The age starts at 4 on the first beat, the edges that the last beat
  // still needs to reach the output, and counts one a cycle from there.
  reg [4:0] age_count;
  reg       switch_tag;

  always @(posedge clk) begin
    if (data_beat && beat_index[0])
      age_count <= AGE_FIRST;
    else if (age_count != AGE_MAX)
      age_count <= age_count + 5'd1;
  end

  // The first flit under a new map is compared with the message's number
  // as it ends, since a switch one flit later loads the next number before
  // this flit reaches the CRC check. A realignment drops the comparison.
  always @(posedge clk) begin
    if (!rst_n) begin
      flit_ready  <= 1'b0;
      flit_age    <= 5'd0;
      flit_width  <= WIDTH_X8;
      flit_switch <= 1'b0;
      switch_tag  <= 1'b0;
    end
    else begin
      flit_ready <= flit_end;
      if (flit_end) begin
        flit_age    <= (age_count == AGE_MAX) ? AGE_MAX : age_count + 5'd1;
        flit_width  <= width_x2 ? WIDTH_X2 : width_x4 ? WIDTH_X4 : WIDTH_X8;
        flit_switch <= switch_tag & (flit[11:0] != switch_sequence);
      end
      if (map_update)
        switch_tag <= 1'b1;
      else if (flit_end || !aligned)
        switch_tag <= 1'b0;
    end
  end

endmodule
