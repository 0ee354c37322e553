// ============================================================================
// reg_core.v : register decode and configuration on core_clk
// ============================================================================

module reg_core (
  input              clk,
  input              rst_n,

  input              request_level,
  input              request_write,
  input      [13:0]  request_address,
  input      [8:0]   request_write_data,
  output reg         acknowledge_level,
  output reg [31:0]  read_data,

  output reg [3:0]   port_enable,
  output reg         trace_enable,
  output reg [7:0]   stall_limit,
  output reg [3:0]   realign,

  input      [47:0]  now,
  input      [3:0]   stat_aligned,
  input      [7:0]   stat_width,
  input      [95:0]  stat_map,
  input      [31:0]  stat_locked,
  input      [31:0]  stat_failed,
  input      [47:0]  shadow_head,
  input      [3:0]   shadow_head_set,
  input      [1023:0] counter_value,
  output reg [31:0]  counter_clear
);

  localparam [31:0] BLOCK_ID = 32'h4C4D4F4E;

  // ==========================================================================
  // Request synchronizer and access sequence
  // ==========================================================================

  wire       request_seen;
  reg  [2:0] step;
  wire       start = request_seen & !acknowledge_level & (step == 3'd0);

  sync_cell #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // step[0]: request captured, step[1]: decoded, step[2]: read data ready.
  // The acknowledge rises one cycle after the read data and falls when the
  // request has fallen.
  always @(posedge clk) begin
    if (!rst_n) begin
      step              <= 3'd0;
      acknowledge_level <= 1'b0;
    end
    else begin
      step <= {step[1:0], start};
      if (step[2])
        acknowledge_level <= 1'b1;
      else if (!request_seen)
        acknowledge_level <= 1'b0;
    end
  end

  // The reg_clk side holds these stable while its request is up.
  reg        access_write;
  reg [13:0] access_address;
  reg [8:0]  access_data;

  always @(posedge clk) begin
    if (start) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_write_data;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  // access_address holds byte address bits [15:2].
  wire       global_hit   = access_address[13:3] == 11'd0;
  wire [2:0] global_index = access_address[2:0];
  wire       port_hit     = access_address[13:6] == 8'h01;
  wire [1:0] port_index   = access_address[5:4];
  wire [3:0] port_offset  = access_address[3:0];
  wire       decode       = step[0];

  reg        write_control;
  reg        write_stall_limit;
  reg        write_realign;
  reg        read_global;
  reg        read_port;
  reg [1:0]  read_port_index;
  reg [31:0] global_word;
  reg [15:0] time_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_control     <= 1'b0;
      write_stall_limit <= 1'b0;
      write_realign     <= 1'b0;
    end
    else begin
      write_control     <= decode & access_write & global_hit & (global_index == 3'd1);
      write_stall_limit <= decode & access_write & global_hit & (global_index == 3'd2);
      write_realign     <= decode & access_write & global_hit & (global_index == 3'd3);
    end
  end

  // ==========================================================================
  // Global registers
  // ==========================================================================

  always @(posedge clk) begin
    if (decode) begin
      read_global     <= global_hit;
      read_port       <= port_hit;
      read_port_index <= port_index;
      case (global_index)
        3'd0    : global_word <= BLOCK_ID;
        3'd1    : global_word <= {23'd0, trace_enable, 4'd0, port_enable};
        3'd2    : global_word <= {24'd0, stall_limit};
        3'd4    : global_word <= now[31:0];
        3'd5    : global_word <= {16'd0, time_high};
        default : global_word <= 32'd0;
      endcase
    end
  end

  // A TIME_LO read captures the upper bits for the next TIME_HI read.
  always @(posedge clk) begin
    if (!rst_n)
      time_high <= 16'd0;
    else if (decode & !access_write & global_hit & (global_index == 3'd4))
      time_high <= now[47:32];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      port_enable  <= 4'hF;
      trace_enable <= 1'b1;
      stall_limit  <= 8'h40;
      realign      <= 4'd0;
    end
    else begin
      if (write_control) begin
        port_enable  <= access_data[3:0];
        trace_enable <= access_data[8];
      end
      if (write_stall_limit)
        stall_limit <= access_data[7:0];
      realign <= write_realign ? access_data[3:0] : 4'd0;
    end
  end

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Each port's word is selected near its own counters and registered, and
  // the port is chosen in the next cycle.
  wire [127:0] port_word;
  reg  [127:0] port_word_hold;
  wire [31:0]  counter_clear_next;

  genvar port;
  genvar counter;

  generate
    for (port = 0; port < 4; port = port + 1) begin : g_port
      localparam [1:0] PORT = port;
      reg  [31:0] word;
      wire [1:0]  width = stat_width[2 * port + 1:2 * port];

      always @* begin
        case (port_offset)
          4'd0    : word = {8'd0, stat_failed[8 * port + 7:8 * port], stat_locked[8 * port + 7:8 * port],
                            5'd0, width, stat_aligned[port]};
          4'd1    : word = {8'd0, stat_map[24 * port + 23:24 * port]};
          4'd2    : word = {19'd0, shadow_head_set[port], shadow_head[12 * port + 11:12 * port]};
          4'd4    : word = counter_value[256 * port + 31:256 * port];
          4'd5    : word = counter_value[256 * port + 63:256 * port + 32];
          4'd6    : word = counter_value[256 * port + 95:256 * port + 64];
          4'd7    : word = counter_value[256 * port + 127:256 * port + 96];
          4'd8    : word = counter_value[256 * port + 159:256 * port + 128];
          4'd9    : word = counter_value[256 * port + 191:256 * port + 160];
          4'd10   : word = counter_value[256 * port + 223:256 * port + 192];
          4'd11   : word = counter_value[256 * port + 255:256 * port + 224];
          default : word = 32'd0;
        endcase
      end

      assign port_word[32 * port + 31:32 * port] = word;

      for (counter = 0; counter < 8; counter = counter + 1) begin : g_clear
        localparam [3:0] OFFSET = counter + 4;
        assign counter_clear_next[8 * port + counter] = decode & access_write & port_hit &
                                                        (port_index == PORT) & (port_offset == OFFSET);
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (decode)
      port_word_hold <= port_word;
  end

  always @(posedge clk) begin
    if (!rst_n)
      counter_clear <= 32'd0;
    else
      counter_clear <= counter_clear_next;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Held from here until the next access, which starts only after the
  // acknowledge has fallen.
  always @(posedge clk) begin
    if (step[1]) begin
      if (access_write)
        read_data <= 32'd0;
      else if (read_global)
        read_data <= global_word;
      else if (read_port)
        read_data <= port_word_hold[32 * read_port_index +: 32];
      else
        read_data <= 32'd0;
    end
  end

endmodule
