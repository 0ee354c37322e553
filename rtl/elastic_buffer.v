// ============================================================================
// elastic_buffer.v : lane elastic buffer with Gray pointers
// ============================================================================

module elastic_buffer #(
  parameter DEPTH = 12
) (
  input         scan_en,

  // Write side, lane clock
  input         write_clk,
  input         write_rst_n,
  input         write_valid,
  input  [34:0] write_entry,
  output        writing,

  // Read side, core clock
  input         read_clk,
  input         read_rst_n,
  input         advance,
  input         follow,
  input         load,
  input         keep,
  output        has_word,
  output [34:0] head,
  output        skew_limit,
  output        head_limit,
  output        backlog,
  output        overrun,
  output reg    moved,
  output reg [33:0] read_word
);

  // ==========================================================================
  // Pointer coding
  // ==========================================================================

  function integer ceil_log2;
    input integer value;
    integer       remainder;
    begin
      ceil_log2 = 0;
      remainder = value - 1;
      while (remainder > 0) begin
        ceil_log2 = ceil_log2 + 1;
        remainder = remainder >> 1;
      end
    end
  endfunction

  // Pointers count modulo 2*DEPTH over the middle of a reflected Gray code of
  // PW bits. The first and last codes of that range differ in the top bit
  // alone, so the sequence stays cyclic for any DEPTH, odd values included.
  // Codes are XORed with the first one so that both pointers clear to zero,
  // the value the synchronizers clear to.
  localparam integer  PW            = ceil_log2(2 * DEPTH);
  localparam integer  FIRST_VALUE   = (1 << (PW - 1)) - DEPTH;
  localparam integer  LAST_VALUE    = FIRST_VALUE + 2 * DEPTH - 1;
  localparam integer  SPAN_VALUE    = 2 * DEPTH;
  localparam integer  SKEW_VALUE    = DEPTH - 3;
  localparam integer  FULL_VALUE    = DEPTH - 2;
  localparam integer  BACKLOG_VALUE = 2;

  localparam [PW-1:0] FIRST         = FIRST_VALUE[PW-1:0];
  localparam [PW-1:0] LAST          = LAST_VALUE[PW-1:0];
  localparam [PW-1:0] CODE_BASE     = FIRST ^ (FIRST >> 1);
  localparam [PW:0]   SPAN          = SPAN_VALUE[PW:0];
  localparam [PW:0]   SKEW_FILL     = SKEW_VALUE[PW:0];
  localparam [PW:0]   FULL_FILL     = FULL_VALUE[PW:0];
  localparam [PW:0]   BACKLOG_FILL  = BACKLOG_VALUE[PW:0];

  function [PW-1:0] to_code;
    input [PW-1:0] count;
    begin
      to_code = count ^ (count >> 1) ^ CODE_BASE;
    end
  endfunction

  function [PW-1:0] to_count;
    input [PW-1:0] code;
    reg   [PW-1:0] gray;
    integer        bit_index;
    begin
      gray               = code ^ CODE_BASE;
      to_count[PW-1]     = gray[PW-1];
      for (bit_index = PW - 2; bit_index >= 0; bit_index = bit_index - 1)
        to_count[bit_index] = to_count[bit_index + 1] ^ gray[bit_index];
    end
  endfunction

  function [PW-1:0] step;
    input [PW-1:0] count;
    begin
      step = (count == LAST) ? FIRST : count + 1'b1;
    end
  endfunction

  function [DEPTH-1:0] to_select;
    input [PW-1:0] count;
    integer        offset;
    integer        slot;
    begin
      offset = {{(32-PW){1'b0}}, count - FIRST};
      for (slot = 0; slot < DEPTH; slot = slot + 1)
        to_select[slot] = (offset == slot) || (offset == DEPTH + slot);
    end
  endfunction

  // ==========================================================================
  // Write pointer
  // ==========================================================================

  reg  [PW-1:0]    write_count;
  reg  [DEPTH-1:0] write_select;
  reg  [PW-1:0]    write_code;
  reg              write_allowed;
  reg  [PW-1:0]    read_code;
  reg  [DEPTH-1:0] read_select;
  wire [PW-1:0]    read_code_synced;

  wire             write_now        = write_valid & write_allowed;
  wire [PW-1:0]    write_count_next = step(write_count);

  always @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_count  <= FIRST;
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      write_code   <= {PW{1'b0}};
    end
    else if (write_now) begin
      write_count  <= write_count_next;
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      write_code   <= to_code(write_count_next);
    end
  end

  // After lock is gained the writer waits until the reader has caught up, so
  // a lane always restarts on an empty buffer.
  always @(posedge write_clk) begin
    if (!write_rst_n)
      write_allowed <= 1'b0;
    else if (!write_valid)
      write_allowed <= 1'b0;
    else if (read_code_synced == write_code)
      write_allowed <= 1'b1;
  end

  assign writing = write_allowed;

  sync_cell #(.WIDTH(PW)) u_read_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_code),
    .q     (read_code_synced)
  );

  // ==========================================================================
  // Storage
  // ==========================================================================

  // Each entry has its own clock gate, opened only for the write into it.
  // The read side sees the entries through the head select below.
  wire [35*DEPTH-1:0] entry_selected;

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      wire       entry_clk;
      reg [34:0] value;

      clock_gate u_gate (
        .clk         (write_clk),
        .enable      (write_now & write_select[index]),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always @(posedge entry_clk) begin
        value <= write_entry;
      end

      assign entry_selected[35*index +: 35] = {35{read_select[index]}} & value;
    end
  endgenerate

  // ==========================================================================
  // Write pointer seen by the reader
  // ==========================================================================

  wire [PW-1:0]    write_code_synced;
  wire [PW-1:0]    write_count_seen = to_count(write_code_synced);
  reg  [PW-1:0]    write_count_read;

  sync_cell #(.WIDTH(PW)) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_code),
    .q     (write_code_synced)
  );

  always @(posedge read_clk) begin
    if (!read_rst_n) begin
      write_count_read <= FIRST;
      moved            <= 1'b0;
    end
    else begin
      write_count_read <= write_count_seen;
      moved            <= write_count_seen != write_count_read;
    end
  end

  // ==========================================================================
  // Read pointer
  // ==========================================================================

  reg  [PW-1:0]    read_count;
  reg  [PW-1:0]    read_count_next;
  reg  [DEPTH-1:0] read_select_next;

  always @(*) begin
    if (follow) begin
      read_count_next  = write_count_seen;
      read_select_next = to_select(write_count_seen);
    end
    else if (advance) begin
      read_count_next  = step(read_count);
      read_select_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
    else begin
      read_count_next  = read_count;
      read_select_next = read_select;
    end
  end

  always @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_count  <= FIRST;
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_code   <= {PW{1'b0}};
    end
    else begin
      read_count  <= read_count_next;
      read_select <= read_select_next;
      read_code   <= to_code(read_count_next);
    end
  end

  // ==========================================================================
  // Head of the buffer and fill level
  // ==========================================================================

  reg [34:0] head_word;
  integer    slot;

  always @(*) begin
    head_word = 35'd0;
    for (slot = 0; slot < DEPTH; slot = slot + 1)
      head_word = head_word | entry_selected[35*slot +: 35];
  end

  assign head     = head_word;
  assign has_word = write_code_synced != read_code;

  // The reader sees the write pointer through two synchronizer stages, up to
  // two words late. A lane that holds its marker with DEPTH-3 words is at
  // the skew limit when the last lane to find the marker holds one word
  // (skew_limit). DEPTH-2 words is the most a lane may hold when it is
  // judged (head_limit): at DEPTH-3 the writer is still clear of the head
  // when the marker beat is read a cycle later. backlog flags a lane that
  // holds two words or more. Overrun is raised at a fill of DEPTH-1 as seen
  // here, so a writer that laps the reader by a word is always reported; a
  // buffer that holds DEPTH-1 or DEPTH words and has lost none is reported
  // too.
  wire [PW:0] difference = {1'b0, write_count_seen} - {1'b0, read_count};
  wire [PW:0] fill       = difference[PW] ? difference + SPAN : difference;

  assign skew_limit = fill >= SKEW_FILL;
  assign head_limit = fill >= FULL_FILL;
  assign backlog    = fill >= BACKLOG_FILL;
  assign overrun    = fill > FULL_FILL;

  // ==========================================================================
  // Read register
  // ==========================================================================

  wire read_clk_gated;

  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (read_clk_gated)
  );

  always @(posedge read_clk_gated) begin
    read_word <= keep ? head_word[33:0] : 34'd0;
  end

  // ==========================================================================
  // Pointer distance check
  // ==========================================================================

`ifndef SYNTHESIS
  // Both pointers are sampled on the read clock. A distance over DEPTH is
  // either a writer that laps the reader or a reader that passed the writer,
  // which is never allowed. A lap must raise overrun within OVERRUN_CYCLES,
  // even when the reader has caught up since, unless the reader drops the
  // buffer by following the write pointer in that time, as it does when a
  // realignment discards the lane. Only a core reset may clear the write
  // pointer, and the check restarts a few cycles after both resets end.
  localparam integer SETTLE_CYCLES  = 6;
  localparam integer OVERRUN_CYCLES = 4;

  wire [PW:0] pointer_span = {1'b0, write_count} - {1'b0, read_count};
  wire [PW:0] pointer_gap  = pointer_span[PW] ? pointer_span + SPAN : pointer_span;

  integer settle_count     = SETTLE_CYCLES;
  integer lap_cycles       = 0;
  integer gap_last         = 0;
  reg     read_reset_seen  = 1'b1;
  reg     lap_unreported   = 1'b0;

  always @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_reset_seen = 1'b1;
      settle_count    = SETTLE_CYCLES;
    end
    else if (!write_rst_n) begin
      assert (read_reset_seen)
        else $error("elastic buffer %m: write pointer cleared without a core reset");
      settle_count = SETTLE_CYCLES;
    end
    else if (settle_count > 0) begin
      settle_count = settle_count - 1;
      if (settle_count == 0) begin
        read_reset_seen = 1'b0;
        lap_unreported  = 1'b0;
        gap_last        = pointer_gap;
        assert (pointer_gap <= DEPTH)
          else $error("elastic buffer %m: pointers %0d apart after reset", pointer_gap);
      end
    end
    else begin
      if (pointer_gap > DEPTH) begin
        assert (gap_last > DEPTH || (gap_last == DEPTH && pointer_gap == DEPTH + 1))
          else $error("elastic buffer %m: read pointer passed the write pointer (distance %0d after %0d)",
                      pointer_gap, gap_last);
        if (gap_last <= DEPTH && !lap_unreported) begin
          lap_unreported = 1'b1;
          lap_cycles     = 0;
        end
      end
      if (overrun || follow)
        lap_unreported = 1'b0;
      if (lap_unreported) begin
        lap_cycles = lap_cycles + 1;
        assert (lap_cycles <= OVERRUN_CYCLES)
          else $error("elastic buffer %m: write pointer more than %0d ahead without overrun", DEPTH);
        if (lap_cycles > OVERRUN_CYCLES)
          lap_unreported = 1'b0;
      end
      gap_last = pointer_gap;
    end
  end
`endif

endmodule
