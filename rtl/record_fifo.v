// ============================================================================
// record_fifo.v : four-entry trace record FIFO
// ============================================================================

module record_fifo #(
  parameter WIDTH = 106
) (
  input              clk,
  input              rst_n,
  input              push,
  input  [WIDTH-1:0] push_data,
  input              pop,
  output [WIDTH-1:0] head_data,
  output             empty,
  output             full,
  output             almost_full
);

  reg [WIDTH-1:0] entry [0:3];
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [2:0]       count;

  assign head_data   = entry[read_pointer];
  assign empty       = count == 3'd0;
  assign full        = count[2];
  assign almost_full = count[2] | (&count[1:0]);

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

  always @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

endmodule
