// ============================================================================
// trace_merge.v : per-port record FIFOs and round-robin trace output
// ============================================================================

module trace_merge (
  input              clk,
  input              rst_n,
  input      [47:0]  now,

  input      [3:0]   flit_record_valid,
  input      [387:0] flit_record,
  output     [3:0]   flit_record_taken,

  input      [3:0]   lane_record_valid,
  input      [351:0] lane_record,
  output     [3:0]   lane_record_taken,

  output     [3:0]   record_lost,

  output reg         trace_valid,
  output     [127:0] trace_data,
  input              trace_ready
);

  localparam [5:0] CODE_LANE = 6'h10;
  localparam [5:0] CODE_LOSS = 6'h3F;

  // FIFO word: code, stamp, sequence and detail bits [39:0]. Detail bits
  // [59:40] are zero in every record and are not stored.
  localparam WIDTH = 106;

  wire [4*WIDTH-1:0] head_data;
  wire [3:0]         empty;
  wire [3:0]         pop;

  // ==========================================================================
  // Record entry, one FIFO per port
  // ==========================================================================

  // One record enters a FIFO per cycle: the flit record first, then a loss
  // record, then the lane record. A flit record enters or is dropped in the
  // cycle it is offered. A loss record waits for two free entries, so that
  // it never takes the entry of the next flit record and the drops of an
  // overload end up in few loss records. A lane record never drops and
  // keeps merging pulses while it waits.

  genvar port;

  generate
    for (port = 0; port < 4; port = port + 1) begin : g_port
      wire        full;
      wire        almost_full;
      reg  [15:0] loss_count;
      wire        loss_pending = loss_count != 16'd0;
      wire        write_flit   = flit_record_valid[port] & !full;
      wire        drop_flit    = flit_record_valid[port] & full;
      wire        write_loss   = loss_pending & !almost_full & !flit_record_valid[port];
      wire        write_lane   = lane_record_valid[port] & !full & !flit_record_valid[port] & !write_loss;
      wire        push         = write_loss | write_flit | write_lane;

      wire [96:0]      flit_word = flit_record[97 * port + 96:97 * port];
      wire [87:0]      lane_word = lane_record[88 * port + 87:88 * port];
      reg  [WIDTH-1:0] push_data;

      always @* begin
        if (write_loss)
          push_data = {CODE_LOSS, now, 12'd0, 24'd0, loss_count};
        else if (write_flit)
          push_data = {3'd0, flit_word[96:34], 6'd0, flit_word[33:0]};
        else
          push_data = {CODE_LANE, lane_word[87:40], 12'd0, lane_word[39:0]};
      end

      always @(posedge clk) begin
        if (!rst_n)
          loss_count <= 16'd0;
        else if (write_loss)
          loss_count <= 16'd0;
        else if (drop_flit & !(&loss_count))
          loss_count <= loss_count + 16'd1;
      end

      assign flit_record_taken[port] = write_flit | drop_flit;
      assign lane_record_taken[port] = write_lane;
      assign record_lost[port]       = drop_flit;

      record_fifo #(
        .WIDTH (WIDTH)
      ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .push        (push),
        .push_data   (push_data),
        .pop         (pop[port]),
        .head_data   (head_data[WIDTH * port + WIDTH - 1:WIDTH * port]),
        .empty       (empty[port]),
        .full        (full),
        .almost_full (almost_full)
      );
    end
  endgenerate

  // ==========================================================================
  // Round robin
  // ==========================================================================

  reg  [1:0] last_port;
  reg  [1:0] grant_port;
  reg  [1:0] candidate;
  wire [3:0] ready_ports = ~empty;
  wire       grant_any   = |ready_ports;
  integer    step;

  // The port after the last one served comes first.
  always @* begin
    grant_port = last_port;
    candidate  = last_port;
    for (step = 3; step >= 0; step = step - 1) begin
      candidate = last_port + step[1:0] + 2'd1;
      if (ready_ports[candidate])
        grant_port = candidate;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // trace_ready reaches only the output register's load, the FIFO pops and
  // the round-robin pointer.
  wire               take           = !trace_valid | trace_ready;
  reg  [WIDTH-1:0]   trace_record;
  wire [WIDTH-1:0]   granted_record = head_data[WIDTH * grant_port +: WIDTH];

  assign pop[0] = take & grant_any & (grant_port == 2'd0);
  assign pop[1] = take & grant_any & (grant_port == 2'd1);
  assign pop[2] = take & grant_any & (grant_port == 2'd2);
  assign pop[3] = take & grant_any & (grant_port == 2'd3);

  always @(posedge clk) begin
    if (!rst_n) begin
      trace_valid <= 1'b0;
      last_port   <= 2'd3;
    end
    else if (take) begin
      trace_valid <= grant_any;
      if (grant_any)
        last_port <= grant_port;
    end
  end

  always @(posedge clk) begin
    if (take & grant_any)
      trace_record <= granted_record;
  end

  // last_port is the port of the record on the output.
  assign trace_data = {last_port, trace_record[105:40], 20'd0, trace_record[39:0]};

endmodule
