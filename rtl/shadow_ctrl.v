// ============================================================================
// shadow_ctrl.v : replay shadow of one port with its SRAMs
// ============================================================================

module shadow_ctrl (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              flit_valid,
  input      [511:0] flit_data,
  input      [1:0]   flit_kind,
  input      [4:0]   flit_age,
  input      [1:0]   flit_width,

  output             record_valid,
  output reg [2:0]   record_code,
  output     [11:0]  record_sequence,
  output reg [33:0]  record_detail,
  output     [4:0]   record_age,

  output             count_new,
  output             count_replay,
  output             count_crc_error,
  output             count_gap,
  output             count_mismatch,
  output             count_outside,

  output reg [11:0]  head,
  output reg         head_set
);

  // ==========================================================================
  // Encodings
  // ==========================================================================

  localparam [1:0] KIND_NEW       = 2'd0;
  localparam [1:0] KIND_GAP       = 2'd1;
  localparam [1:0] KIND_REPLAY    = 2'd2;
  localparam [1:0] KIND_CRC       = 2'd3;

  localparam [2:0] ACTION_NONE    = 3'd0;
  localparam [2:0] ACTION_READ    = 3'd1;
  localparam [2:0] ACTION_STORED  = 3'd2;
  localparam [2:0] ACTION_OUTSIDE = 3'd3;
  localparam [2:0] ACTION_GAP     = 3'd4;
  localparam [2:0] ACTION_CRC     = 3'd5;

  // Flit record codes 01 to 06 need only the lower three code bits.
  localparam [2:0] CODE_MATCH     = 3'h1;
  localparam [2:0] CODE_MISMATCH  = 3'h2;
  localparam [2:0] CODE_OUTSIDE   = 3'h3;
  localparam [2:0] CODE_STORED    = 3'h4;
  localparam [2:0] CODE_GAP       = 3'h5;
  localparam [2:0] CODE_CRC       = 3'h6;

  // ==========================================================================
  // Stage 1: flit control from the partition
  // ==========================================================================

  reg          stage1_valid;
  reg [1:0]    stage1_kind;
  reg [11:0]   stage1_sequence;
  reg [4:0]    stage1_age;
  reg [1:0]    stage1_width;
  reg          stage1_in_window;
  reg          stage1_slot_valid;
  reg          stage1_gap_near;
  reg          stage1_head_below_slot;
  reg [127:0]  slot_valid_bits;
  reg [4:0]    head_upper_minus_one;
  reg [4:0]    head_upper_plus_one;

  always @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= flit_valid;
  end

  // The window and slot lookups are taken from the partition outputs, so
  // that stage 1 drives the SRAM enables through a few gates only. Flits
  // are at least two cycles apart, so head, its upper bits less and plus
  // one and the valid bits already hold the previous flit's update here.
  //
  // (head - sequence) mod 4096 is below 128 when the upper five bits of the
  // sequence equal those of head for a slot at or below head's slot, or
  // equal them less one for a slot above it. The slot compare is split into
  // a group of 16 and a member within it, so that no subtraction remains
  // between the partition's register and stage 1. In the same way a gap is
  // near, (sequence - head - 1) mod 4096 below 128, when the upper bits
  // equal those of head plus one at or below head's slot, or those of head
  // above it.
  wire [6:0]  arriving_slot         = flit_data[6:0];
  wire [4:0]  arriving_upper        = flit_data[11:7];
  wire        arriving_group_below  = arriving_slot[6:4] < head[6:4];
  wire        arriving_group_equal  = arriving_slot[6:4] == head[6:4];
  wire        arriving_member_up    = arriving_slot[3:0] <= head[3:0];
  wire        arriving_up_to_head   = arriving_group_below | (arriving_group_equal & arriving_member_up);
  wire        arriving_same_upper   = arriving_upper == head[11:7];
  wire        arriving_lower_upper  = arriving_upper == head_upper_minus_one;
  wire        arriving_higher_upper = arriving_upper == head_upper_plus_one;
  wire        arriving_in_window    = arriving_up_to_head ? arriving_same_upper : arriving_lower_upper;
  wire        arriving_gap_near     = arriving_up_to_head ? arriving_higher_upper : arriving_same_upper;

  always @(posedge clk) begin
    stage1_kind            <= flit_kind;
    stage1_sequence        <= flit_data[11:0];
    stage1_age             <= flit_age;
    stage1_width           <= flit_width;
    stage1_in_window       <= head_set & arriving_in_window;
    stage1_slot_valid      <= slot_valid_bits[flit_data[6:0]];
    stage1_gap_near        <= arriving_gap_near;
    stage1_head_below_slot <= !arriving_up_to_head;
  end

  // ==========================================================================
  // Window, slot and action
  // ==========================================================================

  wire [6:0]   slot            = stage1_sequence[6:0];
  wire [6:0]   head_slot       = head[6:0];

  wire         is_new          = stage1_kind == KIND_NEW;
  wire         is_gap          = stage1_kind == KIND_GAP;
  wire         is_replay       = stage1_kind == KIND_REPLAY;
  wire         is_crc          = stage1_kind == KIND_CRC;

  wire         store_flit      = stage1_valid & (is_new | is_gap | (is_replay & stage1_in_window & !stage1_slot_valid));
  wire         read_flit       = stage1_valid & is_replay & stage1_in_window & stage1_slot_valid;
  wire         advance_head    = stage1_valid & (is_new | is_gap);

  reg  [2:0]   stage1_action;

  always @* begin
    case (stage1_kind)
      KIND_NEW    : stage1_action = ACTION_NONE;
      KIND_GAP    : stage1_action = ACTION_GAP;
      KIND_REPLAY : stage1_action = !stage1_in_window ? ACTION_OUTSIDE : stage1_slot_valid ? ACTION_READ : ACTION_STORED;
      default     : stage1_action = ACTION_CRC;
    endcase
  end

  // The upper bits of head less one and plus one are kept beside head for
  // the window and gap checks of the next flit.
  always @(posedge clk) begin
    if (!rst_n) begin
      head                 <= 12'd0;
      head_set             <= 1'b0;
      head_upper_minus_one <= 5'h1F;
      head_upper_plus_one  <= 5'h01;
    end
    else if (advance_head) begin
      head                 <= stage1_sequence;
      head_set             <= 1'b1;
      head_upper_minus_one <= stage1_sequence[11:7] - 5'd1;
      head_upper_plus_one  <= stage1_sequence[11:7] + 5'd1;
    end
  end

  // ==========================================================================
  // Gap invalidation
  // ==========================================================================

  // A gap clears the slots strictly between head and the new slot, or every
  // slot when 128 or more numbers were skipped. Both slot thermometers are
  // built from 8 groups of 16 so that each slot costs one gate per bound.
  // The near check and the slot compare are taken with stage 1 from the
  // partition outputs, against the same head as here, so the subtraction
  // serves the record alone.

  wire [11:0]  gap_distance    = stage1_sequence - head - 12'd1;
  wire [11:0]  skipped_count   = head_set ? gap_distance : 12'd0;
  wire         clear_all       = !head_set | !stage1_gap_near;
  wire         gap_update      = stage1_valid & is_gap;
  wire         head_below_slot = stage1_head_below_slot;

  // Bit g of a group vector stands for slots 16g to 16g+15, bit m of a
  // member vector for the slot 16g+m within a group.
  wire [7:0]   slot_group_higher     = ~(8'hFF << slot[6:4]);
  wire [7:0]   slot_group_equal      = 8'h01 << slot[6:4];
  wire [15:0]  slot_member_higher    = ~(16'hFFFF << slot[3:0]);
  wire [15:0]  slot_member_equal     = 16'h0001 << slot[3:0];
  wire [7:0]   head_group_higher     = ~(8'hFF << head_slot[6:4]);
  wire [7:0]   head_group_equal      = 8'h01 << head_slot[6:4];
  wire [15:0]  head_member_not_lower = ~(16'hFFFE << head_slot[3:0]);
  wire [127:0] slot_valid_next;

  genvar index;

  generate
    for (index = 0; index < 128; index = index + 1) begin : g_slot
      wire before_slot = slot_group_higher[index / 16] | (slot_group_equal[index / 16] & slot_member_higher[index % 16]);
      wire up_to_head  = head_group_higher[index / 16] | (head_group_equal[index / 16] & head_member_not_lower[index % 16]);
      wire skipped     = head_below_slot ? (!up_to_head & before_slot) : (!up_to_head | before_slot);
      wire clear       = gap_update & (clear_all | skipped);
      wire set         = store_flit & slot_group_equal[index / 16] & slot_member_equal[index % 16];
      assign slot_valid_next[index] = (slot_valid_bits[index] & !clear) | set;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      slot_valid_bits <= 128'd0;
    else
      slot_valid_bits <= slot_valid_next;
  end

  // ==========================================================================
  // Stage 2: second SRAM cycle and compares
  // ==========================================================================

  reg [2:0]  stage2_action;
  reg [11:0] stage2_sequence;
  reg [4:0]  stage2_age;
  reg [1:0]  stage2_width;
  reg [12:0] stage2_info;

  reg        second_access;
  reg        second_write;
  reg        compare_low;
  reg        compare_high;
  reg        stage2_fresh;
  reg        stage2_late;
  reg        result_stage;

  always @(posedge clk) begin
    if (stage1_valid) begin
      stage2_action   <= stage1_action;
      stage2_sequence <= stage1_sequence;
      stage2_age      <= stage1_age;
      stage2_width    <= stage1_width;
      stage2_info     <= is_gap ? {1'b0, skipped_count} : {head_set, head};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      second_access <= 1'b0;
      second_write  <= 1'b0;
      compare_low   <= 1'b0;
      compare_high  <= 1'b0;
      stage2_fresh  <= 1'b0;
      stage2_late   <= 1'b0;
      result_stage  <= 1'b0;
    end
    else begin
      second_access <= store_flit | read_flit;
      second_write  <= store_flit;
      compare_low   <= read_flit;
      compare_high  <= compare_low;
      stage2_fresh  <= stage1_valid;
      stage2_late   <= stage2_fresh;
      result_stage  <= stage2_late;
    end
  end

  // Flit register, gated. It loads the cycle after flit_valid, from the
  // partition outputs that are still held, and keeps the flit through the
  // compare of its upper half two cycles later.
  wire        flit_clock;
  reg [511:0] flit_hold;

  clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gclk        (flit_clock)
  );

  always @(posedge flit_clock) begin
    flit_hold <= flit_data;
  end

  // ==========================================================================
  // SRAM banks
  // ==========================================================================

  // The first access is decided in stage 1 and writes the lower half
  // straight from the held partition outputs. The second takes the upper
  // half from the flit register.
  wire         ram_enable     = second_access | store_flit | read_flit;
  wire         ram_write      = second_access ? second_write : store_flit;
  wire [7:0]   ram_address    = second_access ? {stage2_sequence[6:0], 1'b1} : {slot, 1'b0};
  wire [255:0] ram_write_data = second_access ? flit_hold[511:256] : flit_data[255:0];
  wire [255:0] ram_read_data;

  shadow_ram u_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[63:0]),
    .read_data  (ram_read_data[63:0])
  );

  shadow_ram u_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[127:64]),
    .read_data  (ram_read_data[127:64])
  );

  shadow_ram u_bank2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[191:128]),
    .read_data  (ram_read_data[191:128])
  );

  shadow_ram u_bank3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[255:192]),
    .read_data  (ram_read_data[255:192])
  );

  // ==========================================================================
  // Word compare
  // ==========================================================================

  wire [255:0] compare_reference = compare_high ? flit_hold[511:256] : flit_hold[255:0];
  wire [255:0] difference        = ram_read_data ^ compare_reference;
  wire [7:0]   word_differs;

  reg  [7:0]   mask_low;
  reg  [7:0]   mask_high;
  reg          sequence_match;

  genvar word;

  generate
    for (word = 0; word < 8; word = word + 1) begin : g_word
      assign word_differs[word] = |difference[32 * word + 31:32 * word];
    end
  endgenerate

  always @(posedge clk) begin
    if (compare_low) begin
      mask_low       <= word_differs;
      sequence_match <= ram_read_data[11:0] == stage2_sequence;
    end
    mask_high <= word_differs;
  end

  // ==========================================================================
  // Result stage and record
  // ==========================================================================

  reg [2:0]  result_action;
  reg [11:0] result_sequence;
  reg [4:0]  result_age;
  reg [1:0]  result_width;
  reg [12:0] result_info;
  reg [31:0] result_crc_word;

  // Loaded every cycle without an enable. The record reads these only in
  // the cycle after stage2_late, before the next flit reaches stage 2.
  always @(posedge clk) begin
    result_action   <= stage2_action;
    result_sequence <= stage2_sequence;
    result_age      <= stage2_age;
    result_width    <= stage2_width;
    result_info     <= stage2_info;
    result_crc_word <= flit_hold[511:480];
  end

  wire [15:0] mask           = {mask_high, mask_low};
  wire        any_difference = |mask;
  wire        read_result    = result_stage & (result_action == ACTION_READ);

  assign record_valid    = result_stage & (result_action != ACTION_NONE);
  assign record_sequence = result_sequence;
  assign record_age      = result_age;

  always @* begin
    record_code   = CODE_CRC;
    record_detail = 34'd0;
    case (result_action)
      ACTION_READ : begin
        if (!sequence_match) begin
          record_code         = CODE_OUTSIDE;
          record_detail[12:0] = result_info;
        end
        else if (any_difference) begin
          record_code         = CODE_MISMATCH;
          record_detail[17:0] = {result_width, mask};
        end
        else begin
          record_code         = CODE_MATCH;
          record_detail[1:0]  = result_width;
        end
      end
      ACTION_STORED : begin
        record_code        = CODE_STORED;
        record_detail[1:0] = result_width;
      end
      ACTION_OUTSIDE : begin
        record_code         = CODE_OUTSIDE;
        record_detail[12:0] = result_info;
      end
      ACTION_GAP : begin
        record_code         = CODE_GAP;
        record_detail[11:0] = result_info[11:0];
      end
      default : begin
        record_code   = CODE_CRC;
        record_detail = {result_width, result_crc_word};
      end
    endcase
  end

  // ==========================================================================
  // Counter events
  // ==========================================================================

  assign count_new       = advance_head;
  assign count_replay    = stage1_valid & is_replay;
  assign count_crc_error = stage1_valid & is_crc;
  assign count_gap       = gap_update;
  assign count_mismatch  = read_result & sequence_match & any_difference;
  assign count_outside   = (result_stage & (result_action == ACTION_OUTSIDE)) | (read_result & !sequence_match);

endmodule
