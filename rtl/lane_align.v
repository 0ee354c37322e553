// ============================================================================
// lane_align.v : lane input register, block lock and marker detection
// ============================================================================

module lane_align (
  input             clk,
  input             rst_n,
  input      [31:0] rx_data,
  input      [1:0]  rx_sync,
  input             writing,
  input             marker_enable,
  output reg        locked,
  output reg        write_valid,
  output     [34:0] write_entry
);

  localparam [1:0] SYNC_CONTROL  = 2'b10;
  localparam [7:0] TYPE_MARKER   = 8'hA5;
  localparam [3:0] LOCK_BLOCKS   = 4'd15;
  localparam [2:0] LOSS_HEADERS  = 3'd7;

  // ==========================================================================
  // Input register
  // ==========================================================================

  reg [31:0] data_in;
  reg [1:0]  sync_in;

  always @(posedge clk) begin
    data_in <= rx_data;
    sync_in <= rx_sync;
  end

  wire header_valid = sync_in[1] ^ sync_in[0];
  wire marker       = (sync_in == SYNC_CONTROL) && (data_in[31:24] == TYPE_MARKER);

  // ==========================================================================
  // Block lock
  // ==========================================================================

  // Lock needs 16 valid headers in a row. Once locked, 8 invalid headers in
  // one 64-block window drop it, and the window restarts every 64 blocks.
  reg       block_lock;
  reg [3:0] good_count;
  reg [5:0] window_count;
  reg [2:0] bad_count;

  always @(posedge clk) begin
    if (!rst_n) begin
      block_lock   <= 1'b0;
      good_count   <= 4'd0;
      window_count <= 6'd0;
      bad_count    <= 3'd0;
    end
    else if (!block_lock) begin
      window_count <= 6'd0;
      bad_count    <= 3'd0;
      if (!header_valid)
        good_count <= 4'd0;
      else if (good_count == LOCK_BLOCKS)
        block_lock <= 1'b1;
      else
        good_count <= good_count + 4'd1;
    end
    else begin
      good_count   <= 4'd0;
      window_count <= window_count + 6'd1;
      if (!header_valid && bad_count == LOSS_HEADERS)
        block_lock <= 1'b0;
      else if (&window_count)
        bad_count <= 3'd0;
      else if (!header_valid)
        bad_count <= bad_count + 3'd1;
    end
  end

  // ==========================================================================
  // Write stage
  // ==========================================================================

  // The core sees the lane as locked once its writes have started, so the
  // watchdog does not count the cycles before the first write.
  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      locked      <= 1'b0;
    end
    else begin
      write_valid <= block_lock;
      locked      <= block_lock & writing;
    end
  end

  reg [34:0] entry;

  always @(posedge clk) begin
    entry <= {marker, sync_in, data_in};
  end

  // A stopped lane clock leaves two words from before the stop in the input
  // register and this stage, and the clock's return writes them. Their
  // marker flag is masked while marker_enable is low, because the core side
  // may have emptied the buffer meanwhile and would align on them.
  assign write_entry = {entry[34] & marker_enable, entry[33:0]};

endmodule
