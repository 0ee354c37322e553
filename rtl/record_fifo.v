// ============================================================================
// record_fifo.v : four-entry trace record FIFO
// ============================================================================

module record_fifo #(
  parameter WIDTH = 106
) (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output [WIDTH-1:0] head_data,
  output             empty,
  output             full
);

  wire [WIDTH-1:0] entry [0:3];
  reg  [1:0]       write_pointer;
  reg  [1:0]       read_pointer;
  reg  [2:0]       count;

  assign head_data = entry[read_pointer];
  assign empty     = count == 3'd0;
  assign full      = count[2];

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
    end
    else begin
      if (push)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (push & !pop)
        count <= count + 3'd1;
      else if (pop & !push)
        count <= count - 3'd1;
    end
  end

  // Each entry's clock runs only in the cycle that writes it. An entry has
  // one gate for each slice of SLICE bits or fewer: behind a single gate,
  // its registers' clock branch was about 150 ps deep.
  localparam SLICE = (WIDTH + 2) / 3;

  genvar index;
  genvar slice;

  generate
    for (index = 0; index < 4; index = index + 1) begin : g_entry
      wire write = push & (write_pointer == index);

      for (slice = 0; slice * SLICE < WIDTH; slice = slice + 1) begin : g_slice
        localparam LOW  = slice * SLICE;
        localparam HIGH = (LOW + SLICE > WIDTH) ? WIDTH - 1 : LOW + SLICE - 1;

        wire               slice_clk;
        reg  [HIGH-LOW:0]  data;

        assign entry[index][HIGH:LOW] = data;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (write),
          .test_enable (scan_en),
          .gclk        (slice_clk)
        );

        always @(posedge slice_clk) begin
          data <= push_data[HIGH:LOW];
        end
      end
    end
  endgenerate

endmodule
