// ============================================================================
// message_copy.v : one lane's copy of a width-change message
// ============================================================================

module message_copy (
  input             clk,
  input             rst_n,
  input             scan_en,
  input             load,
  input             keep,
  input      [33:0] head,

  output reg        start,
  output reg        second,
  output reg        third,
  output reg        good,
  output reg [17:0] fields,
  output reg [23:0] map
);

  localparam [1:0] SYNC_CONTROL = 2'b10;
  localparam [7:0] TYPE_FIRST   = 8'hE1;
  localparam [7:0] TYPE_SECOND  = 8'hE2;
  localparam [7:0] TYPE_THIRD   = 8'hE3;
  localparam [7:0] POLYNOMIAL   = 8'h07;

  // ==========================================================================
  // CRC-8 over 24 bits
  // ==========================================================================

  // Each output bit is the XOR of a fixed subset of the previous remainder
  // and the 24 new bits. The subsets are found at elaboration by running the
  // bit-serial form on unit vectors.
  function [7:0] serial_crc;
    input [7:0]  remainder;
    input [23:0] data;
    integer      bit_index;
    reg          feedback;
    begin
      serial_crc = remainder;
      for (bit_index = 23; bit_index >= 0; bit_index = bit_index - 1) begin
        feedback   = serial_crc[7] ^ data[bit_index];
        serial_crc = {serial_crc[6:0], 1'b0} ^ (feedback ? POLYNOMIAL : 8'h00);
      end
    end
  endfunction

  function [31:0] crc_mask;
    input [2:0]   out_bit;
    integer       input_bit;
    reg   [31:0]  unit;
    reg   [7:0]   result;
    begin
      for (input_bit = 0; input_bit < 32; input_bit = input_bit + 1) begin
        unit                = 32'd0;
        unit[input_bit]     = 1'b1;
        result              = serial_crc(unit[31:24], unit[23:0]);
        crc_mask[input_bit] = result[out_bit];
      end
    end
  endfunction

  // ==========================================================================
  // Word decode
  // ==========================================================================

  wire        control    = head[33:32] == SYNC_CONTROL;
  wire        is_first   = control && head[31:24] == TYPE_FIRST;
  wire        is_second  = control && head[31:24] == TYPE_SECOND;
  wire        is_third   = control && head[31:24] == TYPE_THIRD;
  wire        first_zero = head[17:12] == 6'd0;
  wire        third_zero = head[23:8] == 16'd0;

  reg  [7:0]  remainder;
  wire [31:0] crc_input = {is_first ? 8'd0 : remainder, head[23:0]};
  wire [7:0]  remainder_next;

  genvar out_bit;
  generate
    for (out_bit = 0; out_bit < 8; out_bit = out_bit + 1) begin : g_crc
      localparam [31:0] MASK = crc_mask(out_bit);
      assign remainder_next[out_bit] = ^(crc_input & MASK);
    end
  endgenerate

  // ==========================================================================
  // Copy state
  // ==========================================================================

  // The head of a lane outside the read set may be the entry that its lane
  // clock is writing. Every register and clock-gate enable here therefore
  // takes the head only through keep.
  wire taken = load & keep;

  reg opened;
  reg matched;

  always @(posedge clk) begin
    if (!rst_n) begin
      start   <= 1'b0;
      second  <= 1'b0;
      third   <= 1'b0;
      opened  <= 1'b0;
      matched <= 1'b0;
      good    <= 1'b0;
    end
    else if (load) begin
      start   <= keep & is_first;
      second  <= keep & is_second;
      third   <= keep & is_third;
      opened  <= keep & is_first & first_zero;
      matched <= keep & is_second & opened;
      good    <= keep & is_third & matched & third_zero &
                 (head[7:0] == remainder);
    end
  end

  // ==========================================================================
  // Copy fields
  // ==========================================================================

  // The remainder loads with every word read from the lane, the fields only
  // with a first word and the map only with a second. Each has a clock gate
  // of its own.
  wire copy_clk;
  wire fields_clk;
  wire map_clk;
  wire fields_enable = taken & is_first;
  wire map_enable    = taken & is_second;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (taken),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (fields_enable),
    .test_enable (scan_en),
    .gclk        (fields_clk)
  );

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_enable),
    .test_enable (scan_en),
    .gclk        (map_clk)
  );

  always @(posedge copy_clk) begin
    remainder <= remainder_next;
  end

  always @(posedge fields_clk) begin
    fields <= {head[23:18], head[11:0]};
  end

  always @(posedge map_clk) begin
    map <= head[23:0];
  end

`ifndef SYNTHESIS
  // No clock gate of the copy may open in a cycle where the lane is outside
  // the read set, because its enable and data would then come from an entry
  // that is not behind the synchronized write pointer.
  always @(posedge clk) begin
    if (rst_n && !keep)
      assert (!(taken | fields_enable | map_enable))
        else $error("message copy %m: clock gate opened on a lane outside the read set");
  end
`endif

endmodule
