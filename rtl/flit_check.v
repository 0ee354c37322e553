// ============================================================================
// flit_check.v : flit CRC-32, sequence check and output register
// ============================================================================

module flit_check (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              flit_ready,
  input      [511:0] flit,
  input      [4:0]   age,
  input      [1:0]   width,
  input              switch_differs,

  output reg         flit_valid,
  output reg [511:0] flit_data,
  output reg [1:0]   flit_kind,
  output reg [4:0]   flit_age,
  output reg [1:0]   flit_width,
  output reg         evt_switch_mismatch
);

  localparam [1:0] KIND_NEW    = 2'd0;
  localparam [1:0] KIND_GAP    = 2'd1;
  localparam [1:0] KIND_REPLAY = 2'd2;
  localparam [1:0] KIND_CRC    = 2'd3;

  // Remainder of the all-ones preset carried over 480 bits, with the final
  // inversion folded in.
  function [31:0] preset_share;
    input integer bits;
    integer       count;
    begin
      preset_share = 32'hFFFFFFFF;
      for (count = 0; count < bits; count = count + 1)
        preset_share = {preset_share[30:0], 1'b0} ^
                       (preset_share[31] ? 32'h04C11DB7 : 32'd0);
      preset_share = preset_share ^ 32'hFFFFFFFF;
    end
  endfunction

  localparam [31:0] PRESET = preset_share(480);

  // ==========================================================================
  // Stage 1: partial CRCs of four chunks
  // ==========================================================================

  wire [31:0] share [0:3];

  genvar chunk;
  generate
    for (chunk = 0; chunk < 4; chunk = chunk + 1) begin : g_chunk
      if (chunk == 3) begin : g_last
        crc32_chunk #(.CHUNK(chunk)) u_crc (
          .data  ({32'd0, flit[479:384]}),
          .share (share[chunk])
        );
      end
      else begin : g_full
        crc32_chunk #(.CHUNK(chunk)) u_crc (
          .data  (flit[128*chunk +: 128]),
          .share (share[chunk])
        );
      end
    end
  endgenerate

  wire         stage1_clk;
  reg          stage1_valid;
  reg  [511:0] stage1_flit;
  reg  [31:0]  stage1_share [0:3];
  reg  [4:0]   stage1_age;
  reg  [1:0]   stage1_width;
  reg          stage1_switch;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (flit_ready),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always @(posedge stage1_clk) begin
    stage1_flit     <= flit;
    stage1_share[0] <= share[0];
    stage1_share[1] <= share[1];
    stage1_share[2] <= share[2];
    stage1_share[3] <= share[3];
    stage1_age      <= age;
    stage1_width    <= width;
    stage1_switch   <= switch_differs;
  end

  always @(posedge clk) begin
    if (!rst_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= flit_ready;
  end

  // ==========================================================================
  // Stage 2: CRC result and sequence check
  // ==========================================================================

  wire [31:0] remainder     = stage1_share[0] ^ stage1_share[1] ^
                              stage1_share[2] ^ stage1_share[3] ^ PRESET;
  wire        crc_pass      = remainder == stage1_flit[511:480];
  wire [11:0] flit_sequence = stage1_flit[11:0];

  reg         expected_set;
  reg  [11:0] expected;
  wire [11:0] distance      = flit_sequence - expected;

  reg         stage2_valid;
  reg  [1:0]  stage2_kind;
  reg  [4:0]  stage2_age;
  reg  [1:0]  stage2_width;
  reg         stage2_mismatch;
  reg  [1:0]  kind;

  always @(*) begin
    if (!crc_pass)
      kind = KIND_CRC;
    else if (!expected_set || distance == 12'd0)
      kind = KIND_NEW;
    else if (!distance[11])
      kind = KIND_GAP;
    else
      kind = KIND_REPLAY;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      expected_set    <= 1'b0;
      expected        <= 12'd0;
      stage2_valid    <= 1'b0;
      stage2_kind     <= KIND_NEW;
      stage2_age      <= 5'd0;
      stage2_width    <= 2'd0;
      stage2_mismatch <= 1'b0;
    end
    else begin
      stage2_valid    <= stage1_valid;
      stage2_mismatch <= stage1_valid & stage1_switch & crc_pass;
      if (stage1_valid) begin
        stage2_kind  <= kind;
        stage2_age   <= stage1_age;
        stage2_width <= stage1_width;
        if (kind == KIND_NEW || kind == KIND_GAP) begin
          expected_set <= 1'b1;
          expected     <= flit_sequence + 12'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // Stage 1 still holds the flit here: the next flit reaches it two edges
  // after this one at the earliest.
  wire output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always @(posedge output_clk) begin
    flit_data <= stage1_flit;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      flit_valid          <= 1'b0;
      flit_kind           <= KIND_NEW;
      flit_age            <= 5'd0;
      flit_width          <= 2'd0;
      evt_switch_mismatch <= 1'b0;
    end
    else begin
      flit_valid          <= stage2_valid;
      evt_switch_mismatch <= stage2_mismatch;
      if (stage2_valid) begin
        flit_kind  <= stage2_kind;
        flit_age   <= stage2_age;
        flit_width <= stage2_width;
      end
    end
  end

endmodule
