// ============================================================================
// lmon_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module lmon_tb;

  import lmon_ref_pkg::*;
  import lmon_tx_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  PORTS        = 4;
  localparam int  LANES        = 32;
  localparam int  DEPTH        = 12;
  localparam real LANE_NS      = 1.0666667;
  localparam real REG_NS       = 10.0;
  localparam int  FAIL_LIMIT   = 8;
  localparam int  FAR          = 1 << 30;

  // The datasheet does not give the lane pipeline from pin to buffer write,
  // so a lane change is taken to reach the buffer up to this many blocks late.
  localparam int  PIPE_BLOCKS  = 4;

  // register map
  localparam bit [15:0] ADDR_ID          = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL     = 16'h0004;
  localparam bit [15:0] ADDR_STALL_LIMIT = 16'h0008;
  localparam bit [15:0] ADDR_REALIGN     = 16'h000C;
  localparam bit [15:0] ADDR_TIME_LO     = 16'h0010;
  localparam bit [15:0] ADDR_TIME_HI     = 16'h0014;
  localparam bit [15:0] PORT_BASE        = 16'h0100;
  localparam bit [15:0] PORT_STRIDE      = 16'h0040;
  localparam bit [15:0] OFFSET_STATUS    = 16'h0000;
  localparam bit [15:0] OFFSET_MAP       = 16'h0004;
  localparam bit [15:0] OFFSET_SHADOW    = 16'h0008;
  localparam bit [15:0] OFFSET_COUNTERS  = 16'h0010;

  localparam bit [31:0] ID_VALUE         = 32'h4C4D4F4E;
  localparam bit [31:0] CONTROL_RESET    = 32'h0000010F;
  localparam bit [31:0] STALL_RESET      = 32'h00000004;

  // lane-event groups
  localparam bit [37:0] EV_REALIGN  = 38'd1 << EVT_REALIGN;
  localparam bit [37:0] EV_ALIGNED  = 38'd1 << EVT_ALIGNED;
  localparam bit [37:0] EV_SKEW     = 38'd1 << EVT_SKEW;
  localparam bit [37:0] EV_WIDTH    = 38'd1 << EVT_WIDTH;
  localparam bit [37:0] EV_PROTOCOL = 38'd1 << EVT_PROTOCOL;
  localparam bit [37:0] EV_SWITCH   = 38'd1 << EVT_SWITCH;

  function automatic bit [37:0] ev_lock(bit [7:0] lanes);    return {30'd0, lanes};        endfunction
  function automatic bit [37:0] ev_failed(bit [7:0] lanes);  return {22'd0, lanes, 8'd0};  endfunction
  function automatic bit [37:0] ev_overrun(bit [7:0] lanes); return {14'd0, lanes, 16'd0}; endfunction
  function automatic bit [37:0] ev_suspect(bit [7:0] lanes); return {6'd0, lanes, 24'd0};  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rx_clk    [LANES];
  logic         rx_rst_n  [LANES];
  logic [31:0]  rx_data   [LANES];
  logic [1:0]   rx_sync   [LANES];
  logic         core_clk;
  logic         core_rst_n;
  logic         trace_valid;
  logic [127:0] trace_data;
  logic         trace_ready;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_clk;
  logic         scan_en;
  logic         test_mode;
  logic [151:0] scan_in;
  logic [151:0] scan_out;

  lmon dut (
    .p0_rx_clk_0      (rx_clk[0]),
    .p0_rx_rst_n_0    (rx_rst_n[0]),
    .p0_rx_data_0     (rx_data[0]),
    .p0_rx_sync_0     (rx_sync[0]),
    .p0_rx_clk_1      (rx_clk[1]),
    .p0_rx_rst_n_1    (rx_rst_n[1]),
    .p0_rx_data_1     (rx_data[1]),
    .p0_rx_sync_1     (rx_sync[1]),
    .p0_rx_clk_2      (rx_clk[2]),
    .p0_rx_rst_n_2    (rx_rst_n[2]),
    .p0_rx_data_2     (rx_data[2]),
    .p0_rx_sync_2     (rx_sync[2]),
    .p0_rx_clk_3      (rx_clk[3]),
    .p0_rx_rst_n_3    (rx_rst_n[3]),
    .p0_rx_data_3     (rx_data[3]),
    .p0_rx_sync_3     (rx_sync[3]),
    .p0_rx_clk_4      (rx_clk[4]),
    .p0_rx_rst_n_4    (rx_rst_n[4]),
    .p0_rx_data_4     (rx_data[4]),
    .p0_rx_sync_4     (rx_sync[4]),
    .p0_rx_clk_5      (rx_clk[5]),
    .p0_rx_rst_n_5    (rx_rst_n[5]),
    .p0_rx_data_5     (rx_data[5]),
    .p0_rx_sync_5     (rx_sync[5]),
    .p0_rx_clk_6      (rx_clk[6]),
    .p0_rx_rst_n_6    (rx_rst_n[6]),
    .p0_rx_data_6     (rx_data[6]),
    .p0_rx_sync_6     (rx_sync[6]),
    .p0_rx_clk_7      (rx_clk[7]),
    .p0_rx_rst_n_7    (rx_rst_n[7]),
    .p0_rx_data_7     (rx_data[7]),
    .p0_rx_sync_7     (rx_sync[7]),
    .p1_rx_clk_0      (rx_clk[8]),
    .p1_rx_rst_n_0    (rx_rst_n[8]),
    .p1_rx_data_0     (rx_data[8]),
    .p1_rx_sync_0     (rx_sync[8]),
    .p1_rx_clk_1      (rx_clk[9]),
    .p1_rx_rst_n_1    (rx_rst_n[9]),
    .p1_rx_data_1     (rx_data[9]),
    .p1_rx_sync_1     (rx_sync[9]),
    .p1_rx_clk_2      (rx_clk[10]),
    .p1_rx_rst_n_2    (rx_rst_n[10]),
    .p1_rx_data_2     (rx_data[10]),
    .p1_rx_sync_2     (rx_sync[10]),
    .p1_rx_clk_3      (rx_clk[11]),
    .p1_rx_rst_n_3    (rx_rst_n[11]),
    .p1_rx_data_3     (rx_data[11]),
    .p1_rx_sync_3     (rx_sync[11]),
    .p1_rx_clk_4      (rx_clk[12]),
    .p1_rx_rst_n_4    (rx_rst_n[12]),
    .p1_rx_data_4     (rx_data[12]),
    .p1_rx_sync_4     (rx_sync[12]),
    .p1_rx_clk_5      (rx_clk[13]),
    .p1_rx_rst_n_5    (rx_rst_n[13]),
    .p1_rx_data_5     (rx_data[13]),
    .p1_rx_sync_5     (rx_sync[13]),
    .p1_rx_clk_6      (rx_clk[14]),
    .p1_rx_rst_n_6    (rx_rst_n[14]),
    .p1_rx_data_6     (rx_data[14]),
    .p1_rx_sync_6     (rx_sync[14]),
    .p1_rx_clk_7      (rx_clk[15]),
    .p1_rx_rst_n_7    (rx_rst_n[15]),
    .p1_rx_data_7     (rx_data[15]),
    .p1_rx_sync_7     (rx_sync[15]),
    .p2_rx_clk_0      (rx_clk[16]),
    .p2_rx_rst_n_0    (rx_rst_n[16]),
    .p2_rx_data_0     (rx_data[16]),
    .p2_rx_sync_0     (rx_sync[16]),
    .p2_rx_clk_1      (rx_clk[17]),
    .p2_rx_rst_n_1    (rx_rst_n[17]),
    .p2_rx_data_1     (rx_data[17]),
    .p2_rx_sync_1     (rx_sync[17]),
    .p2_rx_clk_2      (rx_clk[18]),
    .p2_rx_rst_n_2    (rx_rst_n[18]),
    .p2_rx_data_2     (rx_data[18]),
    .p2_rx_sync_2     (rx_sync[18]),
    .p2_rx_clk_3      (rx_clk[19]),
    .p2_rx_rst_n_3    (rx_rst_n[19]),
    .p2_rx_data_3     (rx_data[19]),
    .p2_rx_sync_3     (rx_sync[19]),
    .p2_rx_clk_4      (rx_clk[20]),
    .p2_rx_rst_n_4    (rx_rst_n[20]),
    .p2_rx_data_4     (rx_data[20]),
    .p2_rx_sync_4     (rx_sync[20]),
    .p2_rx_clk_5      (rx_clk[21]),
    .p2_rx_rst_n_5    (rx_rst_n[21]),
    .p2_rx_data_5     (rx_data[21]),
    .p2_rx_sync_5     (rx_sync[21]),
    .p2_rx_clk_6      (rx_clk[22]),
    .p2_rx_rst_n_6    (rx_rst_n[22]),
    .p2_rx_data_6     (rx_data[22]),
    .p2_rx_sync_6     (rx_sync[22]),
    .p2_rx_clk_7      (rx_clk[23]),
    .p2_rx_rst_n_7    (rx_rst_n[23]),
    .p2_rx_data_7     (rx_data[23]),
    .p2_rx_sync_7     (rx_sync[23]),
    .p3_rx_clk_0      (rx_clk[24]),
    .p3_rx_rst_n_0    (rx_rst_n[24]),
    .p3_rx_data_0     (rx_data[24]),
    .p3_rx_sync_0     (rx_sync[24]),
    .p3_rx_clk_1      (rx_clk[25]),
    .p3_rx_rst_n_1    (rx_rst_n[25]),
    .p3_rx_data_1     (rx_data[25]),
    .p3_rx_sync_1     (rx_sync[25]),
    .p3_rx_clk_2      (rx_clk[26]),
    .p3_rx_rst_n_2    (rx_rst_n[26]),
    .p3_rx_data_2     (rx_data[26]),
    .p3_rx_sync_2     (rx_sync[26]),
    .p3_rx_clk_3      (rx_clk[27]),
    .p3_rx_rst_n_3    (rx_rst_n[27]),
    .p3_rx_data_3     (rx_data[27]),
    .p3_rx_sync_3     (rx_sync[27]),
    .p3_rx_clk_4      (rx_clk[28]),
    .p3_rx_rst_n_4    (rx_rst_n[28]),
    .p3_rx_data_4     (rx_data[28]),
    .p3_rx_sync_4     (rx_sync[28]),
    .p3_rx_clk_5      (rx_clk[29]),
    .p3_rx_rst_n_5    (rx_rst_n[29]),
    .p3_rx_data_5     (rx_data[29]),
    .p3_rx_sync_5     (rx_sync[29]),
    .p3_rx_clk_6      (rx_clk[30]),
    .p3_rx_rst_n_6    (rx_rst_n[30]),
    .p3_rx_data_6     (rx_data[30]),
    .p3_rx_sync_6     (rx_sync[30]),
    .p3_rx_clk_7      (rx_clk[31]),
    .p3_rx_rst_n_7    (rx_rst_n[31]),
    .p3_rx_data_7     (rx_data[31]),
    .p3_rx_sync_7     (rx_sync[31]),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .trace_valid         (trace_valid),
    .trace_data          (trace_data),
    .trace_ready         (trace_ready),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .scan_clk            (scan_clk),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name    = "workload";
  real    core_ns      = 1.0;
  int     errors       = 0;
  real    limit_ns     = 60000.0;
  bit     verbose      = 0;

  port_predictor models [PORTS];
  link_tx        tx     [PORTS];
  stamp_fit      fits   [PORTS];

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns in test %s: %s", $realtime, test_name, message);
    if (errors >= FAIL_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit   clocks_go   = 0;
  real  lane_period [PORTS];
  real  lane_phase  [LANES];
  real  lane_slip   [LANES] = '{default: 0.0};
  bit   lane_run    [LANES];
  int   lane_beat   [LANES];

  // Edges are placed at absolute times so that no rounding accumulates.
  initial begin : core_clock
    real rise;
    core_clk = 1'b0;
    wait (clocks_go);
    rise = $realtime + 0.25;
    forever begin
      #(rise - $realtime);
      core_clk = 1'b1;
      #(rise + 0.5 * core_ns - $realtime);
      core_clk = 1'b0;
      rise += core_ns;
    end
  end

  initial begin : register_clock
    real rise;
    reg_clk = 1'b0;
    wait (clocks_go);
    rise = $realtime + 3.1;
    forever begin
      #(rise - $realtime);
      reg_clk = 1'b1;
      #(rise + 0.5 * REG_NS - $realtime);
      reg_clk = 1'b0;
      rise += REG_NS;
    end
  end

  // Lane drivers: a block is sampled at the rising edge. From the falling
  // edge to a quarter period after it the inputs carry an invalid header and
  // inverted data, so a lane that samples at any other time never locks. A
  // stopped lane keeps consuming blocks, so it stays in phase with its port
  // when its clock returns.
  for (genvar i = 0; i < LANES; i++) begin : lane_driver
    initial begin
      real    rise;
      block_t current;
      rx_clk[i]   = 1'b0;
      rx_data[i]  = 32'd0;
      rx_sync[i]  = 2'b00;
      lane_run[i] = 1'b1;
      lane_beat[i] = -1;
      wait (clocks_go);
      current    = tx[i / 8].next_block(i % 8);
      rx_sync[i] = current.sync;
      rx_data[i] = current.data;
      rise       = $realtime + lane_phase[i];
      forever begin
        rise        += lane_slip[i];
        lane_slip[i] = 0.0;
        #(rise - $realtime);
        if (lane_run[i]) begin
          rx_clk[i]    = 1'b1;
          lane_beat[i] = current.beat;
          tx[i / 8].sampled(i % 8, current, $realtime);
        end else
          tx[i / 8].dropped(i % 8, current, $realtime);
        #(rise + 0.5 * lane_period[i / 8] - $realtime);
        rx_clk[i]  = 1'b0;
        rx_sync[i] = 2'b11;
        rx_data[i] = ~current.data;
        current    = tx[i / 8].next_block(i % 8);
        #(rise + 0.75 * lane_period[i / 8] - $realtime);
        rx_sync[i] = current.sync;
        rx_data[i] = current.data;
        rise += lane_period[i / 8];
      end
    end
  end

  // The lane clock's next rise comes 'delay' ns late, and the lane keeps
  // that phase from then on.
  function automatic void slip_lane(int port, int lane, real delay);
    lane_slip[8 * port + lane]   = delay;
    lane_phase[8 * port + lane] += delay;
  endfunction

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Resets
  // ==========================================================================

  real core_release  = 0.0;
  bit  core_checking = 0;
  bit  reg_checking  = 0;
  int  core_low      = 0;
  int  reg_low       = 0;

  function automatic real stamp_estimate(real when);
    return (when - core_release) / core_ns;
  endfunction

  // A lane reset asserted at once and held for the given number of lane
  // cycles. Each lane has its own process, because processes forked in a
  // loop do not keep their own copy of the loop variable in every
  // simulator.
  int lane_reset_length [LANES] = '{default: 0};

  for (genvar i = 0; i < LANES; i++) begin : lane_reset_driver
    initial forever begin
      wait (lane_reset_length[i] != 0);
      rx_rst_n[i] = 1'b0;
      repeat (lane_reset_length[i]) @(negedge rx_clk[i]);
      rx_rst_n[i] = 1'b1;
      lane_reset_length[i] = 0;
    end
  end

  // ==========================================================================
  // Lane-event expectations
  // ==========================================================================

  bit [37:0] lane_allow   [PORTS];
  bit [3:0]  lane_widths  [PORTS];
  bit [37:0] lane_seen    [PORTS];
  int        lane_records [PORTS];
  int        lost_records [PORTS];
  bit        lane_exact   [PORTS];
  int        aligned_records [PORTS];
  longint    aligned_stamp   [PORTS];
  int        realign_records [PORTS];
  longint    realign_stamp   [PORTS];

  function automatic void lane_expect(int port, bit [37:0] allow, bit [3:0] widths);
    lane_allow[port]  = allow;
    lane_widths[port] = widths;
  endfunction

  function automatic void lane_require(int port, bit [37:0] bits, string what);
    if ((lane_seen[port] & bits) != bits)
      fail($sformatf("port %0d: %s: lane events %010h seen, %010h required",
                     port, what, lane_seen[port], bits));
    lane_seen[port] = '0;
  endfunction

  function automatic void lane_require_any(int port, bit [37:0] bits, string what);
    if ((lane_seen[port] & bits) == '0)
      fail($sformatf("port %0d: %s: lane events %010h seen, one of %010h required",
                     port, what, lane_seen[port], bits));
  endfunction

  function automatic bit [3:0] width_set(int code);
    return 4'b0001 << code;
  endfunction

  function automatic void lane_record(int port, record_t r);
    bit [59:0] detail;
    detail = record_detail(r);
    if (record_seq(r) != 12'd0 || detail[59:40] != 20'd0 || detail[37:0] == 38'd0)
      fail($sformatf("malformed lane record %s", record_text(r)));
    if (!lane_widths[port][detail[39:38]])
      fail($sformatf("lane record with width %0d, expected one of %04b: %s",
                     detail[39:38], lane_widths[port], record_text(r)));
    if ((detail[37:0] & ~lane_allow[port]) != 38'd0)
      fail($sformatf("unexpected lane events %010h: %s",
                     detail[37:0] & ~lane_allow[port], record_text(r)));
    if (real'(record_stamp(r)) > stamp_estimate($realtime) + 4.0)
      fail($sformatf("lane record stamped in the future: %s", record_text(r)));
    lane_seen[port] |= detail[37:0];
    lane_records[port]++;
    if (detail[EVT_REALIGN]) begin
      realign_records[port]++;
      realign_stamp[port] = longint'(record_stamp(r));
    end
    if (detail[EVT_ALIGNED]) begin
      aligned_records[port]++;
      aligned_stamp[port] = longint'(record_stamp(r));
    end
  endfunction

  // ==========================================================================
  // Trace monitor
  // ==========================================================================

  record_t      actual [PORTS][$];
  bit           trace_hold     = 0;
  logic [127:0] trace_last     = '0;
  int           trace_order [$];
  bit           order_on       = 0;
  int           last_served    = -1;
  int           flit_records   [PORTS];
  int           fit_epoch      [PORTS];
  int           fit_flit       [PORTS];

  function automatic void take_record(record_t r);
    int       port;
    bit [5:0] code;
    port = int'(record_port(r));
    code = record_code(r);
    if (verbose)
      $display("%0.3f trace %s", $realtime, record_text(r));
    if (order_on)
      trace_order.push_back(port);
    last_served = port;
    if (code == CODE_LANE)
      lane_record(port, r);
    else if (code == CODE_LOSS) begin
      if (record_seq(r) != 12'd0 || record_detail(r)[59:16] != 44'd0 ||
          record_detail(r)[15:0] == 16'd0)
        fail($sformatf("malformed loss record %s", record_text(r)));
      lost_records[port] += int'(record_detail(r)[15:0]);
      actual[port].push_back(r);
    end else if (code >= CODE_MATCH && code <= CODE_CRC)
      actual[port].push_back(r);
    else
      fail($sformatf("unknown record %s", record_text(r)));
  endfunction

  always @(posedge core_clk) begin
    if (core_checking) begin
      if (core_rst_n !== 1'b1) begin
        core_low++;
        if (core_low >= 4 && trace_valid !== 1'b0)
          fail("trace_valid is not low during core reset");
        trace_hold = 0;
      end else begin
        core_low = 0;
        if (trace_valid !== 1'b0 && trace_valid !== 1'b1)
          fail("trace_valid is unknown");
        if (trace_hold && (trace_valid !== 1'b1 || trace_data !== trace_last))
          fail("trace record dropped or changed while trace_ready was low");
        trace_hold = 0;
        if (trace_valid === 1'b1) begin
          if ($isunknown(trace_data))
            fail("trace_data is unknown while trace_valid is high");
          else if (trace_ready === 1'b1)
            take_record(trace_data);
          else
            trace_hold = 1;
          trace_last = trace_data;
        end
      end
    end
  end

  // ==========================================================================
  // Record checking against the model
  // ==========================================================================

  function automatic void check_stamp(int port, record_t r, prediction_t p);
    flit_entry f;
    real       pin;
    real       estimate;
    longint    stamp;
    f = models[port].log[p.flit_index];
    if (f.lane_seen == 8'h00 || (f.lane_seen & f.read_set) == 8'h00)
      return;
    // the pipeline from pin to read is only fixed within one alignment
    if (f.epoch != fit_epoch[port]) begin
      fits[port].reset();
      fit_epoch[port] = f.epoch;
    end
    for (int index = fit_flit[port] + 1; index <= p.flit_index; index++)
      if (!models[port].log[index].exact)
        fits[port].samples = 0;
    fit_flit[port] = p.flit_index;
    pin      = f.first_time();
    stamp    = longint'(record_stamp(r));
    estimate = stamp_estimate(pin);
    if (verbose)
      $display("%0.3f stamp port %0d flit %0d pin %0.3f stamp %0d offset %0.3f exact %0d fit %0.3f..%0.3f",
               $realtime, port, p.flit_index, pin, stamp, stamp - estimate, f.exact,
               fits[port].low, fits[port].high);
    if (real'(stamp) < estimate - 4.0 || real'(stamp) > estimate + 16.0)
      fail($sformatf("stamp %0d outside %0.1f..%0.1f for first beat at %0.3f ns: %s", stamp,
                     estimate - 4.0, estimate + 16.0, pin, record_text(r)));
    else if (f.exact &&
             !fits[port].add(pin - core_release, stamp, f.beat0, core_ns, 0.002))
      fail($sformatf("stamp %0d of flit %0d (first beat at %0.3f ns) does not fit the earlier stamps (%s): %s",
                     stamp, p.flit_index, pin, fits[port].reason, record_text(r)));
  endfunction

  function automatic void dump_log(int port);
    foreach (models[port].events[e])
      $display("event %0d kind %0d lane %0d first %0d last %0d stop %0d", e,
               models[port].events[e].kind, models[port].events[e].lane,
               models[port].events[e].first, models[port].events[e].last, models[port].events[e].stop);
    foreach (models[port].hypo[h])
      $display("hypothesis %0d choice %p next %0d pending %0d: %p", h, models[port].hypo[h].choice,
               models[port].hypo[h].next_flit, models[port].hypo[h].pending.size(),
               models[port].hypo[h].pending);
    foreach (models[port].log[i])
      $display("flit %0d seq %03h crc %08h width %0d beat0 %0d first %0.3f done %0.3f left %0d deliver %0d",
               i, models[port].log[i].data[11:0], models[port].log[i].data[511:480], models[port].log[i].width_code,
               models[port].log[i].beat0, models[port].log[i].first_time(),
               models[port].log[i].time_done, models[port].log[i].blocks_left,
               models[port].log[i].deliver);
  endfunction

  // count of the first loss record that waits behind the others, 0 if none
  function automatic int loss_ahead(int port);
    foreach (actual[port][k])
      if (record_code(actual[port][k]) == CODE_LOSS)
        return int'(record_detail(actual[port][k])[15:0]);
    return 0;
  endfunction

  // A record that the model cannot place yet waits for the loss record
  // behind it, which can count records dropped ahead of it.
  function automatic void run_matcher(bit final_pass);
    for (int port = 0; port < PORTS; port++) begin
      models[port].final_mode = final_pass;
      while (actual[port].size() != 0) begin
        record_t     r;
        prediction_t p;
        int          status;
        int          drops;
        r = actual[port][0];
        if (record_code(r) == CODE_LOSS) begin
          status = models[port].skip(int'(record_detail(r)[15:0]), $realtime);
          if (status == 0)
            break;
          if (status < 0)
            fail($sformatf("record %s: %s", record_text(r), models[port].last_error));
        end else begin
          drops  = loss_ahead(port);
          status = models[port].match(r, $realtime, p, drops);
          if (status == 0 || (status < 0 && drops == 0 && !final_pass))
            break;
          if (status < 0) begin
            fail($sformatf("record %s: %s", record_text(r), models[port].last_error));
            if (verbose)
              dump_log(port);
          end
          else begin
            flit_records[port]++;
            check_stamp(port, r, p);
          end
        end
        void'(actual[port].pop_front());
      end
      models[port].final_mode = 0;
    end
  endfunction

  always @(posedge core_clk)
    if (core_checking && core_cycle % 8 == 0)
      run_matcher(0);

  // ==========================================================================
  // Register port
  // ==========================================================================

  bit          reg_pending   = 0;
  bit          reg_acked     = 0;
  bit          reg_optional  = 0;
  logic [31:0] reg_ack_data  = '0;

  always @(posedge reg_clk) begin
    if (reg_checking && reg_rst_n === 1'b1) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      else if (reg_ack === 1'b1) begin
        if (reg_pending) begin
          reg_pending  = 0;
          reg_acked    = 1;
          reg_ack_data = reg_rdata;
        end else if (reg_optional)
          reg_optional = 0;
        else
          fail("reg_ack without a request");
      end
    end
  end

  // While reg_req is low the other request inputs carry noise.
  task automatic reg_send(bit write, bit [15:0] addr, bit [31:0] wdata);
    @(negedge reg_clk);
    reg_req      = 1'b1;
    reg_write    = write;
    reg_addr     = addr;
    reg_wdata    = wdata;
    reg_pending  = 1;
    reg_acked    = 0;
    @(negedge reg_clk);
    reg_req      = 1'b0;
    reg_write    = 1'($urandom);
    reg_addr     = 16'($urandom);
    reg_wdata    = $urandom;
  endtask

  // the same, driven from the current falling edge
  task automatic reg_send_now(bit write, bit [15:0] addr, bit [31:0] wdata);
    reg_req      = 1'b1;
    reg_write    = write;
    reg_addr     = addr;
    reg_wdata    = wdata;
    reg_pending  = 1;
    reg_acked    = 0;
    @(negedge reg_clk);
    reg_req      = 1'b0;
    reg_write    = 1'($urandom);
    reg_addr     = 16'($urandom);
    reg_wdata    = $urandom;
  endtask

  task automatic reg_wait(bit write, bit [15:0] addr, output bit [31:0] rdata);
    int    cycles;
    string access;
    access = write ? "write" : "read";
    cycles = 0;
    while (!reg_acked && cycles < 60) begin
      @(negedge reg_clk);
      cycles++;
    end
    rdata = reg_ack_data;
    if (!reg_acked) begin
      fail($sformatf("no reg_ack for the %s of %04h", access, addr));
      reg_pending = 0;
      rdata       = '0;
    end else if ($isunknown(reg_ack_data))
      fail($sformatf("reg_rdata unknown on the acknowledge of %04h", addr));
    else if (write && reg_ack_data !== 32'd0)
      fail($sformatf("reg_rdata %08h on the acknowledge of a write to %04h", reg_ack_data, addr));
  endtask

  task automatic reg_read(bit [15:0] addr, output bit [31:0] data);
    reg_send(0, addr, $urandom);
    reg_wait(0, addr, data);
  endtask

  task automatic reg_write_word(bit [15:0] addr, bit [31:0] data);
    bit [31:0] ignored;
    reg_send(1, addr, data);
    reg_wait(1, addr, ignored);
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, string name);
    bit [31:0] data;
    reg_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s (%04h) read %08h, expected %08h", name, addr, data, expected));
  endtask

  function automatic bit [15:0] port_addr(int port, bit [15:0] offset);
    return PORT_BASE + PORT_STRIDE * 16'(port) + offset;
  endfunction

  function automatic bit [15:0] counter_addr(int port, int index);
    return port_addr(port, OFFSET_COUNTERS + 16'(4 * index));
  endfunction

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_sent(int port);
    while (tx[port].queued() != 0)
      @(posedge core_clk);
  endtask

  task automatic wait_all_sent();
    for (int port = 0; port < PORTS; port++)
      wait_sent(port);
  endtask

  // wait until the log holds a flit with index 'index' on its lanes
  task automatic wait_flit(int port, int index);
    while (tx[port].last_flit < index)
      @(posedge core_clk);
  endtask

  // Every record due has arrived and matched its prediction.
  task automatic drain(int cycles = 120);
    wait_all_sent();
    wait_cycles(cycles);
    run_matcher(1);
    for (int port = 0; port < PORTS; port++) begin
      if (actual[port].size() != 0)
        fail($sformatf("port %0d: %0d records not matched", port, actual[port].size()));
      if (!models[port].close_records())
        fail($sformatf("port %0d: %s", port, models[port].last_error));
    end
  endtask

  // counter set: bit i selects the counter at offset 0x10 + 4 * i
  localparam bit [7:0] ALL_COUNTERS   = 8'hFF;
  localparam bit [7:0] FLIT_COUNTERS  = 8'h3F;
  localparam bit [7:0] TRACE_COUNTERS = 8'hC9;

  task automatic check_counters(int port, bit [7:0] which = ALL_COUNTERS);
    bit [31:0] value;
    for (int index = 0; index < COUNTERS; index++) begin
      if (!which[index])
        continue;
      reg_read(counter_addr(port, index), value);
      if (index == CNT_LANE) begin
        if (lane_exact[port] && value != 32'(lane_records[port]))
          fail($sformatf("port %0d LANE_EVENTS read %0d, %0d lane records seen",
                         port, value, lane_records[port]));
      end else if (index == CNT_LOST) begin
        if (value != 32'(lost_records[port]))
          fail($sformatf("port %0d LOST read %0d, loss records count %0d",
                         port, value, lost_records[port]));
      end else if (!models[port].check_count(index, value))
        fail($sformatf("port %0d: %s", port, models[port].last_error));
    end
  endtask

  task automatic clear_counters(int port, bit [7:0] which = ALL_COUNTERS);
    for (int index = 0; index < COUNTERS; index++) begin
      if (!which[index])
        continue;
      reg_write_word(counter_addr(port, index), $urandom);
      models[port].clear_count(index);
    end
    if (which[CNT_LANE])
      lane_records[port] = 0;
    if (which[CNT_LOST])
      lost_records[port] = 0;
  endtask

  task automatic check_status(int port, bit aligned, int width_code, bit [7:0] locked,
                              bit [7:0] out_of_set, bit [23:0] map);
    bit [12:0] shadow;
    reg_expect(port_addr(port, OFFSET_STATUS),
               {8'd0, out_of_set, locked, 5'd0, 2'(width_code), aligned},
               $sformatf("port %0d STATUS", port));
    reg_expect(port_addr(port, OFFSET_MAP), {8'd0, map}, $sformatf("port %0d MAP", port));
    shadow = models[port].shadow_state();
    reg_expect(port_addr(port, OFFSET_SHADOW), {19'd0, shadow},
               $sformatf("port %0d SHADOW", port));
  endtask

  // A lane stops: its words read zero from a beat near the last one sampled,
  // unless the other lanes overran first and the port realigns.
  task automatic stop_lane(int port, int lane, output int event_index);
    link_event_t e;
    int          i;
    i = 8 * port + lane;
    @(posedge rx_clk[i]);
    #0.1;
    lane_run[i] = 1'b0;
    e.kind       = LINK_ZERO;
    e.lane       = lane;
    e.first      = lane_beat[i] - PIPE_BLOCKS;
    e.last       = lane_beat[i] + 1;
    e.stop       = FAR;
    e.drop_first = first_flit_from(port, e.first) - 1;
    e.drop_last  = first_flit_from(port, e.last) - 1;
    e.drop_stop  = UNKNOWN;
    models[port].add_event(e);
    event_index = models[port].events.size() - 1;
    tx[port].read_set[lane] = 1'b0;
    tx[port].epoch++;
    mark_stalled(port, e.first);
    mark_uncertain(port, 60.0);
    if (verbose)
      $display("%0.3f stop port %0d lane %0d beat %0d", $realtime, port, lane, lane_beat[i]);
  endtask

  task automatic start_lane(int port, int lane);
    lane_run[8 * port + lane] = 1'b1;
  endtask

  // A marker at which the port realigns if a lane change made it overrun.
  function automatic void realign_point(int port, int event_index);
    tx[port].send_idle(2);
    tx[port].send_marker(1);
    models[port].events[event_index].drop_stop = tx[port].pushed;
  endfunction

  // Every lane of the port is given the same delay, then 'lane' is moved
  // 'blocks' behind the others, or with 'ahead' the others behind it.
  function automatic void set_skew(int port, int lane, int blocks, bit ahead);
    int most;
    int add [8];
    most = 0;
    for (int l = 0; l < 8; l++)
      if (tx[port].lane_delay[l] > most)
        most = tx[port].lane_delay[l];
    for (int l = 0; l < 8; l++)
      add[l] = most - tx[port].lane_delay[l] + ((l == lane) != ahead ? blocks : 0);
    for (int l = 0; l < 8; l++)
      tx[port].delay_lane(l, add[l]);
  endfunction

  // Flits already on the link from 'beat' on may be read after a stall.
  function automatic void mark_stalled(int port, int beat);
    for (int index = first_flit_from(port, beat); index < models[port].log.size(); index++)
      models[port].log[index].exact = 0;
  endfunction

  // Stamps of flits sent in the next 'span' ns are only checked against the
  // window, because reads may stall around a lane change.
  task automatic mark_uncertain(int port, real span);
    fork
      begin
        tx[port].uncertain = 1;
        #(span);
        tx[port].uncertain = 0;
      end
    join_none
  endtask

  // The lane joins at the next marker; its words are valid from there on.
  // Where the lane may have overrun the others, the port realigns there too.
  task automatic rejoin_lane(int port, int lane, int event_index);
    tx[port].send_idle(40);
    tx[port].send_marker();
    if (models[port].events[event_index].drop_stop == UNKNOWN)
      models[port].events[event_index].drop_stop = tx[port].pushed;
    wait_sent(port);
    models[port].events[event_index].stop = tx[port].marker_beat;
    tx[port].read_set[lane] = 1'b1;
    tx[port].epoch++;
    mark_uncertain(port, 40.0);
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================

  // All ports run at one lane rate, within 300 ppm of nominal, and the lanes
  // of a port sit at eight phases that the other ports share. Lane edges that
  // coincide across ports keep the simulation several times faster.
  task automatic startup(int ppm_fast = -1000, int skew_blocks = 1, real phase_spread = 1.0,
                         bit shortest = 0);
    int ppm;
    ppm = ppm_fast == -1000 ? random_range(-300, 300) : ppm_fast;
    for (int port = 0; port < PORTS; port++) begin
      lane_period[port] = LANE_NS * (1.0 - ppm * 1.0e-6);
      models[port]      = new(port);
      tx[port]          = new(port, models[port]);
      fits[port]        = new();
      lane_allow[port]  = EV_REALIGN | EV_ALIGNED;
      lane_widths[port] = width_set(0);
      lane_seen[port]   = '0;
      lane_records[port] = 0;
      lost_records[port] = 0;
      lane_exact[port]   = 1;
      aligned_records[port] = 0;
      flit_records[port] = 0;
      fit_epoch[port]    = 0;
      fit_flit[port]     = -1;
      for (int lane = 0; lane < 8; lane++) begin
        lane_phase[8 * port + lane] = ((lane + 3 * port) % 8) * phase_spread * lane_period[port] / 8.0;
        tx[port].delay_lane(lane, random_range(0, skew_blocks));
      end
    end

    core_rst_n  = 1'b0;
    reg_rst_n   = 1'b0;
    trace_ready = 1'b1;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_clk    = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    foreach (rx_rst_n[i])
      rx_rst_n[i] = 1'b0;
    clocks_go = 1;

    // Every reset at its minimum length, counted in cycles of its own clock
    // from the first edge, or a long common reset.
    if (shortest) begin
      foreach (lane_reset_length[i])
        lane_reset_length[i] = 4;
      fork
        begin
          repeat (16) @(negedge core_clk);
          core_rst_n   = 1'b1;
          core_release = $realtime;
        end
        begin
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      repeat (4) @(negedge rx_clk[0]);
    end else begin
      #60;
      foreach (rx_rst_n[i])
        rx_rst_n[i] = 1'b1;
      fork
        begin
          @(negedge core_clk);
          core_rst_n   = 1'b1;
          core_release = $realtime;
        end
        begin
          @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
    end
    core_checking = 1;
    reg_checking  = 1;

    for (int port = 0; port < PORTS; port++) begin
      tx[port].send_idle(40);
      tx[port].send_marker();
    end
    wait_all_sent();
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_ALIGNED, "alignment after reset");
      if (aligned_records[port] != 1)
        fail($sformatf("port %0d: %0d aligned events for one alignment", port,
                       aligned_records[port]));
      lane_expect(port, '0, width_set(0));
    end
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    localparam int WINDOW = 2000;
    int        window_first [PORTS];
    int        tail_first   [PORTS];
    bit [11:0] last_window  [PORTS];
    real       slowest;

    startup(300, 1);
    for (int port = 0; port < PORTS; port++) begin
      void'(tx[port].send_new(40));
      window_first[port] = tx[port].send_gap(1);
      void'(tx[port].send_new(WINDOW - 1));
      last_window[port]  = tx[port].next_seq - 12'd1;
      tail_first[port]   = tx[port].send_gap(1);
      void'(tx[port].send_new(3));
    end
    wait_all_sent();
    wait_cycles(100);

    // Replays of the newest window flits, one port at a time so the trace
    // output keeps up with one match record per flit. The window's counters
    // are read meanwhile; replays leave them as they are.
    fork
      for (int port = 0; port < PORTS; port++) begin
        void'(tx[port].send_replay(last_window[port] - 12'd119, 120));
        wait_sent(port);
        wait_cycles(40);
      end
      for (int port = 0; port < PORTS; port++) begin
        reg_expect(counter_addr(port, CNT_NEW), 32'(40 + WINDOW + 4),
                   $sformatf("port %0d NEW_FLITS", port));
        reg_expect(counter_addr(port, CNT_CRC), 32'd0, $sformatf("port %0d CRC_ERRORS", port));
        reg_expect(counter_addr(port, CNT_GAPS), 32'd2, $sformatf("port %0d GAPS", port));
      end
    join
    drain();

    slowest = 1.0e9;
    for (int port = 0; port < PORTS; port++) begin
      real span;
      real gbps;
      check_counters(port, 8'h32);
      span = models[port].log[tail_first[port]].first_time() -
             models[port].log[window_first[port]].first_time();
      gbps = errors == 0 ? WINDOW * 512.0 / span : 0.0;
      $display("port %0d: %0d flits in %0.3f ns, %0.3f Gb/s", port, WINDOW, span, gbps);
      if (gbps < slowest)
        slowest = gbps;
    end
    $display("FIGURE port_gbps %0.3f", slowest);
  endtask

  // ==========================================================================
  // Helpers for the directed tests
  // ==========================================================================

  function automatic bit [23:0] map4(int lane0, int lane1, int lane2, int lane3);
    return pack_map(lane0, lane1, lane2, lane3, 0, 0, 0, 0);
  endfunction

  function automatic bit [23:0] map2(int lane0, int lane1);
    return pack_map(lane0, lane1, 0, 0, 0, 0, 0, 0);
  endfunction

  // first flit whose words may come from beat 'beat' or later
  function automatic int first_flit_from(int port, int beat);
    for (int index = 0; index < models[port].log.size(); index++) begin
      flit_entry f;
      f = models[port].log[index];
      if (f.beat0 + 16 / width_lanes(f.width_code) > beat)
        return index;
    end
    return models[port].log.size();
  endfunction

  function automatic bit [11:0] flit_seq_of(int port, int index);
    return models[port].log[index].data[11:0];
  endfunction

  // Records every 'spacing' flits: spacing - 1 new flits, then one gap flit.
  function automatic void gap_series(int port, int count, int spacing);
    for (int k = 0; k < count; k++) begin
      if (spacing > 1)
        void'(tx[port].send_new(spacing - 1));
      void'(tx[port].send_gap(1));
    end
  endfunction

  task automatic write_realign(bit [3:0] ports);
    reg_write_word(ADDR_REALIGN, {28'd0, ports});
  endtask

  task automatic check_time_registers();
    bit [31:0] low;
    bit [31:0] high;
    real       earliest;
    real       latest;
    earliest = stamp_estimate($realtime);
    reg_read(ADDR_TIME_LO, low);
    latest = stamp_estimate($realtime);
    if (real'(low) < earliest - 4.0 || real'(low) > latest + 4.0)
      fail($sformatf("TIME_LO read %0d, expected %0.0f to %0.0f", low, earliest, latest));
    reg_read(ADDR_TIME_HI, high);
    if (high !== 32'd0)
      fail($sformatf("TIME_HI read %08h, expected 0", high));
  endtask

  // ==========================================================================
  // Test: replay shadow
  // ==========================================================================

  task automatic test_replay();
    startup();
    tx[0].marker_interval = 512;

    // Slots reused twice over, replays inside and outside the window
    void'(tx[0].send_new(300));
    void'(tx[0].send_replay(12'd250, 20));
    void'(tx[0].send_replay(12'd170, 1));
    void'(tx[0].send_replay(12'd149, 1));
    void'(tx[0].send_replay(12'd99, 1));
    void'(tx[0].send_new(10));
    void'(tx[0].send_changed_replay(12'd305, 7, 32'h0001_0000));
    void'(tx[0].send_changed_replay(12'd306, 0, 32'h0008_0000));
    void'(tx[0].send_replay(12'd305, 2));
    wait_sent(0);
    wait_cycles(40);

    // Flit 151 fails its CRC, 152 to 160 arrive, then two replays of 151
    void'(tx[1].send_new(151));
    void'(tx[1].send_bad_crc(5, 32'h0000_0001));
    void'(tx[1].send_new(9));
    void'(tx[1].send_replay(12'd151, 10));
    void'(tx[1].send_replay(12'd151, 1));
    wait_sent(1);
    wait_cycles(40);

    // Replays destriped under another width than the stored copy
    lane_expect(2, EV_WIDTH, 4'b0111);
    void'(tx[2].send_new(100));
    tx[2].send_message(1, map4(1, 3, 5, 7), 2, 12'd102, 1);
    void'(tx[2].send_new(20));
    void'(tx[2].send_replay(12'd90, 20));
    tx[2].send_message(2, map2(6, 2), 0, 12'd120, 1);
    void'(tx[2].send_new(10));
    void'(tx[2].send_replay(12'd95, 10));
    wait_sent(2);
    wait_cycles(60);
    lane_require(2, EV_WIDTH, "width changes on port 2");
    lane_expect(2, '0, width_set(2));

    // Gaps below and above the shadow size invalidate the skipped slots
    void'(tx[3].send_new(50));
    void'(tx[3].send_gap(5));
    void'(tx[3].send_replay(12'd50, 6));
    void'(tx[3].send_replay(12'd40, 3));
    void'(tx[3].send_new(20));
    void'(tx[3].send_gap(200));
    void'(tx[3].send_replay(12'd270, 6));
    void'(tx[3].send_replay(12'd60, 1));
    void'(tx[3].send_replay(12'd276, 1));
    void'(tx[3].send_replay(12'd150, 2));

    // Every slot valid, then a gap of 127 from a head in slot 0, so that
    // every other slot is cleared only as lying above the head: each
    // skipped number replayed must find its slot cleared and be stored.
    void'(tx[3].send_new(130 + (128 - (int'(tx[3].next_seq) + 129) % 128) % 128));
    void'(tx[3].send_gap(127));
    void'(tx[3].send_replay(tx[3].next_seq - 12'd128, 127));

    // Every slot valid again, then a gap of 20 from a head in slot 80, so
    // that slots 81 to 100 are cleared as lying above the head and below
    // the new slot (101): each skipped number replayed must be stored.
    void'(tx[3].send_new(128 + (81 + 128 - int'(tx[3].next_seq) % 128) % 128));
    void'(tx[3].send_gap(20));
    void'(tx[3].send_replay(tx[3].next_seq - 12'd21, 20));
    wait_sent(3);
    drain();

    check_status(0, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    check_status(2, 1, 2, 8'hFF, 8'h00, map2(6, 2));
    check_status(3, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    for (int port = 0; port < PORTS; port++)
      check_counters(port, FLIT_COUNTERS);
  endtask

  // ==========================================================================
  // Test: timestamps at every width
  // ==========================================================================

  task automatic test_stamps();
    startup(-1000, 2);
    for (int port = 0; port < PORTS; port++) begin
      lane_expect(port, EV_WIDTH, 4'b0111);
      void'(tx[port].send_new(8));
      gap_series(port, 30, 3);
      tx[port].send_message(1, map4((port + 1) % 8, (port + 3) % 8, (port + 4) % 8, (port + 6) % 8),
                            port, tx[port].next_seq + 12'(port), 1);
      void'(tx[port].send_new(port));
      gap_series(port, 30, 2);
      tx[port].send_message(2, map2((port + 7) % 8, (port + 2) % 8), 3 - port,
                            tx[port].next_seq + 12'(3 - port) + 12'd1, 1);
      void'(tx[port].send_new(3 - port));
      gap_series(port, 30, 1);
      tx[port].send_message(0, MAP_IDENTITY, 1, tx[port].next_seq + 12'd1, 1);
      void'(tx[port].send_new(1));
      gap_series(port, 10, 3);
    end
    check_time_registers();
    drain();
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_WIDTH, "width changes");
      lane_expect(port, '0, width_set(0));
      if (flit_records[port] != 100)
        fail($sformatf("port %0d: %0d flit records checked, expected 100", port, flit_records[port]));
      check_counters(port, 8'h09);
    end
    check_time_registers();
  endtask

  // ==========================================================================
  // Test: trace output
  // ==========================================================================

  task automatic test_trace();
    int counts [PORTS];
    int port;

    startup();

    // Random backpressure while two ports make records
    fork
      begin
        repeat (900) begin
          @(negedge core_clk);
          trace_ready = ($urandom % 100) < 45;
        end
        @(negedge core_clk);
        trace_ready = 1'b1;
      end
      begin
        gap_series(0, 60, 2);
        gap_series(1, 60, 2);
        void'(tx[2].send_new(200));
        wait_all_sent();
      end
    join
    drain();

    // Every FIFO fills while trace_ready is low, then drains in turn
    @(negedge core_clk);
    trace_ready = 1'b0;
    for (int p = 0; p < PORTS; p++)
      gap_series(p, 8, 2);
    wait_all_sent();
    wait_cycles(100);
    trace_order.delete();
    order_on = 1;
    @(negedge core_clk);
    trace_ready = 1'b1;
    wait_cycles(100);
    order_on = 0;
    drain();

    foreach (counts[p])
      counts[p] = 0;
    foreach (trace_order[k])
      counts[trace_order[k]]++;
    for (int p = 0; p < PORTS; p++)
      if (counts[p] < 5 || lost_records[p] < 1)
        fail($sformatf("port %0d: %0d records after a full FIFO, %0d lost", p, counts[p],
                       lost_records[p]));
    port = trace_order.size() != 0 ? trace_order[0] : 0;
    foreach (trace_order[k]) begin
      if (trace_order[k] != port)
        fail($sformatf("record %0d after the stall came from port %0d, round robin gives %0d",
                       k, trace_order[k], port));
      counts[port]--;
      for (int step = 1; step <= PORTS; step++)
        if (counts[(port + step) % PORTS] > 0) begin
          port = (port + step) % PORTS;
          break;
        end
    end

    for (int p = 0; p < PORTS; p++) begin
      check_counters(p, TRACE_COUNTERS);
      clear_counters(p, TRACE_COUNTERS);
    end

    // Trace enable off: no records, counters still count
    reg_write_word(ADDR_CONTROL, 32'h0000_000F);
    for (int p = 0; p < PORTS; p++) begin
      tx[p].trace_enable = 0;
      gap_series(p, 5, 2);
    end
    wait_all_sent();
    wait_cycles(60);
    reg_write_word(ADDR_CONTROL, CONTROL_RESET);
    for (int p = 0; p < PORTS; p++) begin
      tx[p].trace_enable = 1;
      gap_series(p, 3, 2);
    end
    drain();
    for (int p = 0; p < PORTS; p++)
      check_counters(p, TRACE_COUNTERS);

    overload_share();
  endtask

  // --------------------------------------------------------------------------
  // Sustained replay on three and four ports
  // --------------------------------------------------------------------------

  bit share_on = 0;
  int share_cycles;
  int share_flits;
  int share_losses;

  always @(posedge core_clk)
    if (share_on) begin
      share_cycles++;
      if (trace_valid === 1'b1 && trace_ready === 1'b1) begin
        if (record_code(trace_data) == CODE_LOSS)
          share_losses++;
        else if (record_code(trace_data) != CODE_LANE)
          share_flits++;
      end
    end

  // Three and then four ports replay matching flits at x8 with trace_ready
  // high and the match filter off, which offers 1.41 and 1.875 records a
  // cycle against the output's one. Every output cycle of a window inside
  // the burst should then carry a flit record. The bound of 0.8 leaves room
  // for a few loss records in the window and still fails a merge that
  // spends freed entries on loss records, which leaves under 0.1.
  task automatic overload_share();
    localparam int  REPLAYS = 640;
    localparam int  WINDOW  = 1000;
    localparam real BOUND   = 0.8;
    bit [3:0] port_sets [2];
    port_sets = '{4'b0111, 4'b1111};

    for (int port = 0; port < PORTS; port++)
      void'(tx[port].send_new(128));
    drain();

    foreach (port_sets[set]) begin
      int  records0 [PORTS];
      int  lost0    [PORTS];
      int  made;
      int  delivered;
      real share;

      for (int port = 0; port < PORTS; port++) begin
        records0[port] = flit_records[port];
        lost0[port]    = lost_records[port];
        if (port_sets[set][port])
          for (int k = 0; k < REPLAYS; k += 128)
            void'(tx[port].send_replay(tx[port].next_seq - 12'd128, 128));
      end

      wait_cycles(200);
      share_cycles = 0;
      share_flits  = 0;
      share_losses = 0;
      share_on     = 1;
      wait_cycles(WINDOW);
      share_on     = 0;
      drain();

      made      = 0;
      delivered = 0;
      for (int port = 0; port < PORTS; port++) begin
        int taken;
        int lost;
        taken = flit_records[port] - records0[port];
        lost  = lost_records[port] - lost0[port];
        if (!port_sets[set][port])
          continue;
        if (taken + lost != REPLAYS)
          fail($sformatf("port %0d: %0d replays, %0d records on the trace output, %0d counted lost",
                         port, REPLAYS, taken, lost));
        made      += REPLAYS;
        delivered += taken;
      end
      share = real'(share_flits) / real'(share_cycles);
      $display("%0d ports replaying: %0d flit and %0d loss records in %0d cycles, share %0.3f, %0d of %0d records delivered",
               $countones(port_sets[set]), share_flits, share_losses, share_cycles, share,
               delivered, made);
      if (share < BOUND)
        fail($sformatf("%0d ports replaying at x8: flit records on %0.3f of the trace output, at least %0.1f expected",
                       $countones(port_sets[set]), share, BOUND));
    end

    for (int port = 0; port < PORTS; port++)
      check_counters(port, TRACE_COUNTERS | (8'd1 << CNT_REPLAYS));
  endtask

  // ==========================================================================
  // Test: register port
  // ==========================================================================

  task automatic test_regs();
    bit [31:0] value;
    bit [15:0] unmapped [8];
    real       request_time;
    real       ack_time;
    int        first;
    int        low;
    int        high;

    startup();

    // Reset values; address bits [1:0] are ignored
    for (int k = 0; k < 4; k++)
      reg_expect(ADDR_ID + 16'(k), ID_VALUE, "ID");
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL");
    reg_expect(ADDR_STALL_LIMIT, STALL_RESET, "STALL_LIMIT");
    reg_expect(ADDR_REALIGN, 32'd0, "REALIGN");
    reg_expect(ADDR_TIME_HI, 32'd0, "TIME_HI");
    check_time_registers();
    check_status(0, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    check_status(3, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    check_counters(3, 8'h81);

    // Unmapped addresses read zero and write nothing
    unmapped = '{16'h0018, 16'h00FC, 16'h010C, 16'h0130, 16'h017C,
                 16'h0200, 16'h1004, 16'h4008};
    foreach (unmapped[k]) begin
      reg_write_word(unmapped[k], 32'hFFFF_FFFF);
      reg_expect(unmapped[k], 32'd0, "unmapped");
    end
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after unmapped writes");
    reg_expect(ADDR_STALL_LIMIT, STALL_RESET, "STALL_LIMIT after unmapped writes");

    // Read-only registers ignore writes
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_TIME_HI, 32'hFFFF_FFFF);
    reg_write_word(port_addr(1, OFFSET_STATUS), 32'h0);
    reg_write_word(port_addr(1, OFFSET_MAP), 32'h0);
    reg_write_word(port_addr(1, OFFSET_SHADOW), 32'h0000_1FFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_TIME_HI, 32'd0, "TIME_HI after a write");
    check_status(1, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);

    // Writable fields only
    reg_write_word(ADDR_STALL_LIMIT, 32'hFFFF_FF12);
    reg_expect(ADDR_STALL_LIMIT, 32'h0000_0012, "STALL_LIMIT");
    reg_write_word(ADDR_STALL_LIMIT, STALL_RESET);
    reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL");

    // Counters count, reads leave them, any write clears them
    void'(tx[0].send_new(6));
    void'(tx[0].send_gap(3));
    void'(tx[0].send_bad_crc(9, 32'h8000_0000));
    void'(tx[0].send_new(4));
    void'(tx[0].send_replay(tx[0].next_seq - 12'd3, 2));
    void'(tx[0].send_replay(tx[0].next_seq - 12'd200, 1));
    void'(tx[0].send_changed_replay(tx[0].next_seq - 12'd1, 4, 32'h0000_0400));
    drain();
    check_counters(0);
    check_counters(0, 8'h0C);
    check_status(0, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    clear_counters(0, 8'h3C);
    check_counters(0, 8'h3D);

    // A request before the last acknowledge is ignored
    reg_send(1, ADDR_STALL_LIMIT, 32'h0000_0033);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = ADDR_STALL_LIMIT;
    reg_wdata = 32'h0000_0044;
    @(negedge reg_clk);
    reg_req   = 1'b0;
    reg_wait(1, ADDR_STALL_LIMIT, value);
    repeat (16) @(negedge reg_clk);
    reg_expect(ADDR_STALL_LIMIT, 32'h0000_0033, "STALL_LIMIT after an early request");
    reg_write_word(ADDR_STALL_LIMIT, STALL_RESET);

    // Ports 1 and 3 disabled stay unaligned and take no flits
    for (int port = 0; port < PORTS; port++)
      lane_expect(port, (port % 2) ? (EV_REALIGN | EV_ALIGNED) : 38'd0, width_set(0));
    reg_write_word(ADDR_CONTROL, 32'h0000_0105);
    reg_expect(ADDR_CONTROL, 32'h0000_0105, "CONTROL");
    for (int port = 1; port < PORTS; port += 2) begin
      tx[port].enabled = 0;
      tx[port].realign_at_next_marker();
      tx[port].send_marker();
    end
    for (int port = 0; port < PORTS; port++)
      gap_series(port, 4, 3);
    drain();
    for (int port = 1; port < PORTS; port += 2) begin
      reg_read(port_addr(port, OFFSET_STATUS), value);
      if (value[2:0] !== 3'b000)
        fail($sformatf("port %0d STATUS %08h while disabled, expected not aligned", port, value));
      check_counters(port, 8'h09);
    end
    reg_write_word(ADDR_CONTROL, CONTROL_RESET);
    for (int port = 1; port < PORTS; port += 2) begin
      tx[port].enabled = 1;
      tx[port].send_idle(30);
      tx[port].send_marker();
      gap_series(port, 4, 3);
    end
    drain();
    for (int port = 1; port < PORTS; port += 2) begin
      lane_require(port, EV_ALIGNED, "alignment after enable");
      check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
      check_counters(port, 8'h09);
    end

    // REALIGN restarts alignment of the named port only
    lane_expect(2, EV_REALIGN | EV_ALIGNED, width_set(0));
    lane_expect(1, '0, width_set(0));
    lane_expect(3, '0, width_set(0));
    write_realign(4'b0100);
    reg_expect(ADDR_REALIGN, 32'd0, "REALIGN");
    tx[2].realign_at_next_marker();
    tx[2].send_idle(20);
    tx[2].send_marker();
    gap_series(2, 4, 2);
    for (int port = 0; port < PORTS; port += 2)
      gap_series(port, 2, 2);
    drain();
    lane_require(2, EV_REALIGN | EV_ALIGNED, "REALIGN");
    lane_expect(2, '0, width_set(0));

    // A counter cleared while flits keep arriving counts from the clear on
    first = tx[0].send_new(300);
    wait_flit(0, first + 60);
    request_time = $realtime;
    reg_write_word(counter_addr(0, CNT_NEW), 32'd0);
    ack_time = $realtime;
    drain();
    low  = 0;
    high = 0;
    for (int index = first; index < first + 300; index++) begin
      real pin;
      pin = models[0].log[index].first_time();
      if (pin > ack_time)
        low++;
      if (pin + 40.0 > request_time)
        high++;
    end
    reg_read(counter_addr(0, CNT_NEW), value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("NEW_FLITS read %0d after a clear in mid-traffic, expected %0d to %0d",
                     value, low, high));
    models[0].force_count(CNT_NEW, value);

    // A request during a core reset completes after the reset ends
    reg_write_word(ADDR_STALL_LIMIT, 32'h0000_0021);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(20);
    for (int port = 0; port < PORTS; port++)
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
    reg_send(0, ADDR_STALL_LIMIT, 32'd0);

    // a second request while the first is held is ignored
    repeat (3) @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = ADDR_STALL_LIMIT;
    reg_wdata = 32'h0000_0077;
    @(negedge reg_clk);
    reg_req   = 1'b0;
    repeat (26) @(negedge reg_clk);
    if (reg_acked)
      fail("reg_ack during core reset");
    core_restart();
    reg_wait(0, ADDR_STALL_LIMIT, value);
    if (value !== STALL_RESET)
      fail($sformatf("STALL_LIMIT read %08h across a core reset, expected %08h", value, STALL_RESET));
    reg_expect(ADDR_STALL_LIMIT, STALL_RESET, "STALL_LIMIT after a request during core reset");
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after core reset");
    for (int port = 0; port < PORTS; port++) begin
      tx[port].send_idle(30);
      tx[port].send_marker();
      gap_series(port, 3, 2);
    end
    drain();
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_ALIGNED, "alignment after core reset");
      if (port % 3 == 0)
        check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
      check_counters(port, port == 0 ? ALL_COUNTERS : 8'h08);
    end
  endtask

  // Releases the core reset held low by the caller; the model and the
  // transmitters start over.
  task automatic core_restart();
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    core_release = $realtime;
    for (int port = 0; port < PORTS; port++) begin
      actual[port].delete();
      models[port].restart(tx[port].pushed);
      fits[port].reset();
      tx[port].realign_at_next_marker();
      tx[port].width_code     = 0;
      tx[port].map            = MAP_IDENTITY;
      tx[port].change_pending = 0;
      lane_records[port] = 0;
      lost_records[port] = 0;
    end
  endtask

  // ==========================================================================
  // Test: deskew range
  // ==========================================================================

  // Lane 5 of port 0 and lanes 2 and 6 of port 1 lag the others by 'skew'
  // words; skews of DEPTH - 5 are absorbed, DEPTH - 4 may go either way and
  // DEPTH - 3 are reported.
  task automatic test_skew();
    int  lagging [PORTS];
    bit  aligned;
    bit [31:0] value;

    startup(-1000, 0, 0.05);
    foreach (lagging[p])
      lagging[p] = 0;
    for (int port = 0; port < 2; port++)
      tx[port].marker_interval = 0;

    for (int skew = DEPTH - 5; skew <= DEPTH - 2; skew++) begin
      bit [37:0] allow;
      allow = EV_REALIGN | EV_ALIGNED | EV_SKEW | ev_overrun(8'hFF);
      wait_all_sent();
      for (int port = 0; port < 2; port++) begin
        int add;
        add = skew - lagging[port];
        if (skew == DEPTH - 2)
          add = 0;
        if (port == 0)
          tx[port].delay_lane(5, add);
        else begin
          tx[port].delay_lane(2, add);
          tx[port].delay_lane(6, add);
          tx[port].delay_lane(4, add > 0 ? add - 1 : 0);
        end
        lagging[port] = skew;
        lane_expect(port, allow, width_set(0));
      end

      // the last step takes the lanes back into the range
      if (skew == DEPTH - 2) begin
        for (int lane = 0; lane < 8; lane++)
          if (lane != 5)
            tx[0].delay_lane(lane, DEPTH - 3);
        for (int lane = 0; lane < 8; lane++)
          if (lane != 2 && lane != 6)
            tx[1].delay_lane(lane, DEPTH - 3);
        for (int port = 0; port < 2; port++)
          lagging[port] = 0;
      end

      write_realign(4'b0011);
      for (int port = 0; port < 2; port++) begin
        tx[port].realign_at_next_marker();
        tx[port].send_idle(20);
        tx[port].send_marker();
        tx[port].send_idle(60);
        tx[port].send_marker();
        tx[port].send_idle(20);
      end
      wait_all_sent();
      wait_cycles(60);

      for (int port = 0; port < 2; port++) begin
        reg_read(port_addr(port, OFFSET_STATUS), value);
        aligned = value[0];
        if (skew == DEPTH - 5 || skew == DEPTH - 2) begin
          if (!aligned || (lane_seen[port] & EV_SKEW) != 0)
            fail($sformatf("port %0d: skew of %0d words not absorbed (STATUS %08h)", port,
                           skew == DEPTH - 2 ? 0 : skew, value));
        end else if (skew == DEPTH - 3) begin
          if (aligned || (lane_seen[port] & EV_SKEW) == 0 || (lane_seen[port] & EV_ALIGNED) != 0)
            fail($sformatf("port %0d: skew of %0d words not reported (STATUS %08h)", port, skew,
                           value));
        end else if (!aligned && (lane_seen[port] & EV_SKEW) == 0)
          fail($sformatf("port %0d: skew of %0d words neither absorbed nor reported", port, skew));
        lane_seen[port] = '0;
        lane_expect(port, EV_REALIGN | EV_SKEW | ev_overrun(8'hFF), width_set(0));
        if (aligned)
          lane_expect(port, '0, width_set(0));

        // flits reach the shadow only if the port aligned, and never misaligned
        tx[port].deliver       = aligned;
        tx[port].align_pending = 0;
        void'(tx[port].send_new(10));
        gap_series(port, 5, 2);
        if (aligned)
          void'(tx[port].send_replay(tx[port].next_seq - 12'd12, 8));
      end
      drain();
    end

    realign_sweep();
    realign_around_marker();
    enable_around_marker();
    skew_reported_high_ports();
    realign_at_alignment();
    for (int port = 0; port < PORTS; port++) begin
      check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
      check_counters(port, 8'h0D);
    end
  endtask

  // Ports 2 and 3 report a skew of DEPTH - 2 words as well, whatever the
  // lane phases that enable_around_marker left: lane 5 is moved that far
  // behind, REALIGN must end in evt_skew without an alignment, and
  // with the other lanes moved as far the port aligns again.
  task automatic skew_reported_high_ports();
    bit [31:0] value;

    wait_all_sent();
    wait_cycles(10);
    for (int step = 0; step < 2; step++) begin
      for (int port = 2; port < PORTS; port++) begin
        tx[port].marker_interval = 0;
        for (int lane = 0; lane < 8; lane++)
          if ((lane == 5) == (step == 0))
            tx[port].delay_lane(lane, DEPTH - 2);
        lane_expect(port, EV_REALIGN | EV_ALIGNED | EV_SKEW | ev_overrun(8'hFF), width_set(0));
      end

      write_realign(4'b1100);
      for (int port = 2; port < PORTS; port++) begin
        tx[port].realign_at_next_marker();
        tx[port].send_idle(20);
        tx[port].send_marker();
        tx[port].send_idle(60);
        tx[port].send_marker();
        tx[port].send_idle(20);
      end
      wait_all_sent();
      wait_cycles(60);

      for (int port = 2; port < PORTS; port++) begin
        reg_read(port_addr(port, OFFSET_STATUS), value);
        if (step == 0 && (value[0] || (lane_seen[port] & EV_SKEW) == 0 ||
                          (lane_seen[port] & EV_ALIGNED) != 0))
          fail($sformatf("port %0d: skew of %0d words not reported (STATUS %08h)", port,
                         DEPTH - 2, value));
        if (step == 1 && (!value[0] || (lane_seen[port] & EV_SKEW) != 0))
          fail($sformatf("port %0d: lanes back in range not aligned (STATUS %08h)", port, value));
        lane_seen[port] = '0;
        lane_expect(port, value[0] ? '0 : EV_REALIGN | EV_SKEW | ev_overrun(8'hFF), width_set(0));
        tx[port].deliver       = value[0];
        tx[port].align_pending = 0;
        void'(tx[port].send_new(10));
        gap_series(port, 5, 2);
      end
      drain();
    end
  endtask

  // The deskew steps leave lane 4 of port 1 six blocks behind the others.
  // On the other ports the lane at the latest phase is moved four to six
  // blocks behind. The far end sends a marker every 24 blocks, and REALIGN
  // is written 40 times at random points between them. Each realignment
  // must absorb the skew without a skew error.
  task automatic realign_sweep();
    wait_all_sent();
    wait_cycles(10);
    set_skew(0, late_lane(0), 4, 0);
    set_skew(2, late_lane(2), 5, 0);
    set_skew(3, late_lane(3), 6, 0);
    for (int port = 0; port < PORTS; port++) begin
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
      tx[port].realign_at_next_marker();
      tx[port].marker_interval = 24;
    end
    write_realign(4'b1111);
    wait_cycles(80);

    for (int k = 0; k < 40; k++) begin
      wait_cycles(random_range(20, 60));
      write_realign(4'b1111);
    end
    wait_cycles(80);

    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_REALIGN | EV_ALIGNED, "REALIGN around a marker");
      lane_expect(port, '0, width_set(0));
      tx[port].marker_interval = 0;
      void'(tx[port].send_new(10));
      void'(tx[port].send_gap(1));
    end
    drain();
  endtask

  // The lanes of ranks 4 to 7 in the phase order of startup are moved to
  // 0.63, 0.75, 0.88 and 0.95 of a lane cycle, the same on every port so
  // that the ports still share their lane edges. On port p the lane of rank
  // 4 + p is then moved six blocks behind, so its marker trails the earliest
  // by 6.63 to 6.95 words, and the other lanes sit on the earliest phase or
  // in between. The far end sends a marker, idles and a second marker, and
  // REALIGN is written at 41 points one core cycle apart, from 20 ns before
  // to 20 ns after the first block of the first marker reaches the pins.
  // Each point must realign once without a skew error, on that marker or on
  // the second, and deliver the flits behind it.
  task automatic realign_around_marker();
    localparam int  POINTS = 41;
    localparam int  BEHIND = 6;
    localparam int  GAP    = 24;
    real       rank_phase [8] = '{0.0, 0.0, 0.0, 0.0, 0.63, 0.75, 0.88, 0.95};
    int        late [PORTS];
    int        skewed [PORTS];
    int        on_first [PORTS];
    string     offsets [PORTS];
    real       placement;

    // skew and phases
    wait_all_sent();
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < 8; lane++) begin
        int  rank;
        real phase;
        rank  = (lane + 3 * port) % 8;
        phase = lane_phase[8 * port + lane] / lane_period[port];
        if (rank_phase[rank] > phase)
          slip_lane(port, lane, (rank_phase[rank] - phase) * lane_period[port]);
        if (rank == 4 + port)
          late[port] = lane;
      end
      set_skew(port, late[port], BEHIND, 0);
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
      tx[port].realign_at_next_marker();
      skewed[port]   = 0;
      on_first[port] = 0;
      offsets[port]  = "";
    end
    write_realign(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      tx[port].send_idle(20);
      tx[port].send_marker();
    end
    wait_all_sent();
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_REALIGN | EV_ALIGNED, "realignment at the new skew");
      lane_expect(port, EV_REALIGN | EV_ALIGNED | EV_SKEW, width_set(0));
    end

    placement = 0.0;
    for (int k = 0; k < POINTS; k++) begin
      real offset;
      real start;
      int  cycles;
      int  beat [PORTS];
      real worst;
      offset = (k - POINTS / 2) * core_ns;

      // The write is sampled on a rise of reg_clk, so the marker is placed
      // around it instead. Of the next eight rises, the one that a marker
      // beat fits best is taken, which places each point within 0.07 ns.
      @(posedge reg_clk);
      start  = $realtime;
      cycles = 0;
      worst  = 1.0e9;
      for (int c = 3; c < 11; c++) begin
        int  choice [PORTS];
        real error;
        bit  usable;
        error  = 0.0;
        usable = 1;
        for (int port = 0; port < PORTS; port++) begin
          real target;
          real next_pin;
          target       = start + c * REG_NS - offset;
          next_pin     = tx[port].beat_time(tx[port].beat, lane_period[port]);
          choice[port] = tx[port].beat + int'($floor((target - next_pin) / lane_period[port] + 0.5));
          if (choice[port] <= tx[port].beat)
            usable = 0;
          else begin
            real miss;
            miss = tx[port].beat_time(choice[port], lane_period[port]) - target;
            if (miss < 0.0)
              miss = -miss;
            if (miss > error)
              error = miss;
          end
        end
        if (usable && error < worst) begin
          worst  = error;
          cycles = c;
          beat   = choice;
        end
      end
      if (cycles == 0) begin
        fail($sformatf("no marker beat found for a REALIGN write %0.1f ns after it", offset));
        continue;
      end
      if (worst > placement)
        placement = worst;

      for (int port = 0; port < PORTS; port++) begin
        tx[port].realign_at_next_marker();
        tx[port].send_idle(beat[port] - tx[port].beat);
        tx[port].send_marker();
        tx[port].send_idle(GAP);
        tx[port].send_marker();
        void'(tx[port].send_new(3));
        void'(tx[port].send_gap(1));
      end
      repeat (cycles - 1) @(posedge reg_clk);
      write_realign(4'b1111);
      wait_all_sent();
      wait_cycles(40);

      // first or second marker, told apart by the stamp of evt_aligned
      for (int port = 0; port < PORTS; port++) begin
        real second;
        second = tx[port].beat_time(beat[port] + GAP + 1, lane_period[port]);
        if ((lane_seen[port] & EV_SKEW) != 0) begin
          skewed[port]++;
          offsets[port] = {offsets[port], $sformatf(" %0.0f", offset)};
        end else if (real'(aligned_stamp[port]) < stamp_estimate(second))
          on_first[port]++;
        lane_require(port, EV_REALIGN | EV_ALIGNED, $sformatf("REALIGN %0.1f ns after a marker", offset));
        lane_expect(port, EV_REALIGN | EV_ALIGNED | EV_SKEW, width_set(0));
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: skew %0.2f words, %0d of %0d realignments on the first marker, %0d with evt_skew",
               port, BEHIND + rank_phase[4 + port], on_first[port], POINTS, skewed[port]);
      if (skewed[port] != 0)
        fail($sformatf("port %0d: evt_skew at %0d of %0d REALIGN points (ns after the marker:%s)",
                       port, skewed[port], POINTS, offsets[port]));
      lane_expect(port, '0, width_set(0));
    end
    $display("REALIGN points placed within %0.3f ns", placement);
    drain();
  endtask

  // CONTROL with every port enable cleared, then set again by a request in
  // the cycle of the first acknowledge, the earliest that the register port
  // takes one. 'first' and 'second' are the rises of reg_clk that sample the
  // two requests.
  task automatic toggle_enables(output real first, output real second);
    bit [31:0] ignored;
    int        cycles;

    @(negedge reg_clk);
    fork
      reg_send_now(1, ADDR_CONTROL, CONTROL_RESET & ~32'h0000_000F);
      begin
        @(posedge reg_clk);
        first = $realtime;
      end
    join
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < 60) begin
      @(negedge reg_clk);
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      fail("no reg_ack for the CONTROL write that clears the port enables");
      reg_pending = 0;
      reg_write_word(ADDR_CONTROL, CONTROL_RESET);
      second = $realtime;
      return;
    end

    // The second request is up while the first acknowledge is, so the
    // monitor books that acknowledge to the first and is told of the second
    // only a cycle later.
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = ADDR_CONTROL;
    reg_wdata = CONTROL_RESET;
    @(posedge reg_clk);
    second = $realtime;
    @(negedge reg_clk);
    if (!reg_acked)
      fail("acknowledge of the CONTROL write that clears the port enables not seen");
    else if (reg_ack_data !== 32'd0)
      fail($sformatf("reg_rdata %08h on the acknowledge of a write to %04h", reg_ack_data,
                     ADDR_CONTROL));
    reg_req     = 1'b0;
    reg_write   = 1'($urandom);
    reg_addr    = 16'($urandom);
    reg_wdata   = $urandom;
    reg_pending = 1;
    reg_acked   = 0;
    reg_wait(1, ADDR_CONTROL, ignored);
  endtask

  // Blocks 'from' to 'to' - 1 of the link: a marker wherever the marker at
  // block 'marker' lies a whole number of intervals ahead, and between the
  // markers flits of two blocks, or idles only without 'flits'.
  function automatic void send_span(int port, int from, int to, int marker, int interval,
                                    bit flits);
    int run;
    run = 0;
    for (int b = from; b <= to; b++) begin
      if (b == to || (marker - b) % interval == 0) begin
        if (flits)
          void'(tx[port].send_new(run / 2));
        if (flits ? run % 2 != 0 : run > 0)
          tx[port].send_idle(flits ? 1 : run);
        if (b < to)
          tx[port].send_marker();
        run = 0;
      end else
        run++;
    end
  endfunction

  // The lanes of every port are spread from 0.66 to 0.88 of a lane cycle in
  // the phase order of startup, with no whole-block skew, and the far end
  // sends a marker every 40 blocks with flits between. The port enables are
  // cleared and set again as fast as the register port allows, and the
  // core rise at which the partitions register the new enable is placed at
  // 48 points from 12 ns before to 12 ns after a marker reaches the pins.
  // Each point must align once without a skew error, on that marker or on
  // the next, and deliver the flits behind it.
  task automatic enable_around_marker();
    localparam int POINTS       = 48;
    localparam int INTERVAL     = 40;
    localparam int SPAN_NS      = 12;
    localparam int QUIET_BEFORE = 20;
    localparam int QUIET_AFTER  = 4;
    // Core rises from the first after reg_clk samples the request to the
    // one that registers the new enable in the partitions: the second
    // synchronizer stage, then cycles S to S + 5 of a CONTROL write
    // (interface datasheet, section 7.4).
    localparam int ENABLE_EDGES = 6;
    int        skewed [PORTS];
    int        on_first [PORTS];
    string     offsets [PORTS];
    real       lag;
    real       first;
    real       second;
    int        handshake;
    real       placement;

    // phases and skew
    wait_all_sent();
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < 8; lane++) begin
        real target;
        real phase;
        target = 0.66 + 0.22 * ((lane + 3 * port) % 8) / 7.0;
        phase  = lane_phase[8 * port + lane] / lane_period[port];
        phase  = phase - $floor(phase);

        // A lane past its new phase reaches it one cycle later, so it falls
        // one block behind.
        if (phase > target) begin
          target += 1.0;
          tx[port].lane_delay[lane]++;
        end
        slip_lane(port, lane, (target - phase) * lane_period[port]);
      end
      set_skew(port, 0, 0, 0);
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
      tx[port].realign_at_next_marker();
      skewed[port]   = 0;
      on_first[port] = 0;
      offsets[port]  = "";
    end
    write_realign(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      tx[port].send_idle(20);
      tx[port].send_marker();
    end
    wait_all_sent();
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_REALIGN | EV_ALIGNED, "realignment at the new phases");
      lane_expect(port, EV_REALIGN | EV_ALIGNED | EV_SKEW, width_set(0));
    end

    // Clock phases and handshake length, measured once with no marker
    // near, because both stay fixed in the bench.
    @(posedge reg_clk);
    lag = $realtime;
    @(posedge core_clk);
    lag = $realtime - lag;
    toggle_enables(first, second);
    handshake = int'($floor((second - first) / REG_NS + 0.5));
    for (int port = 0; port < PORTS; port++) begin
      tx[port].send_idle(20);
      tx[port].send_marker(1);
    end
    wait_all_sent();
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++)
      lane_require(port, EV_ALIGNED, "alignment after the port enable is set");
    $display("port enable requests %0d reg_clk cycles apart, the new enable registered %0.2f ns after the second",
             handshake, lag + ENABLE_EDGES * core_ns);

    placement = 0.0;
    for (int k = 0; k < POINTS; k++) begin
      real offset;
      real start;
      real enable_at;
      real clear_at;
      int  cycles;
      int  marker [PORTS];
      int  aligned_before [PORTS];
      real worst;
      offset = -SPAN_NS + k * 2.0 * SPAN_NS / (POINTS - 1);

      // marker beat nearest the planned enable
      @(posedge reg_clk);
      start  = $realtime;
      cycles = 0;
      worst  = 1.0e9;
      for (int c = handshake + 1; c < handshake + 9; c++) begin
        int  choice [PORTS];
        real error;
        bit  usable;
        error  = 0.0;
        usable = 1;
        for (int port = 0; port < PORTS; port++) begin
          real target;
          real next_pin;
          target       = start + c * REG_NS + lag + ENABLE_EDGES * core_ns - offset;
          next_pin     = tx[port].beat_time(tx[port].beat, lane_period[port]);
          choice[port] = tx[port].beat + int'($floor((target - next_pin) / lane_period[port] + 0.5));
          if (choice[port] <= tx[port].beat)
            usable = 0;
          else begin
            real miss;
            miss = tx[port].beat_time(choice[port], lane_period[port]) - target;
            if (miss < 0.0)
              miss = -miss;
            if (miss > error)
              error = miss;
          end
        end
        if (usable && error < worst) begin
          worst  = error;
          cycles = c;
          marker = choice;
        end
      end
      if (cycles == 0) begin
        fail($sformatf("no marker beat found for a port enable %0.1f ns after it", offset));
        continue;
      end
      if (worst > placement)
        placement = worst;
      enable_at = start + cycles * REG_NS + lag + ENABLE_EDGES * core_ns;
      clear_at  = enable_at - handshake * REG_NS;

      // Flits stop short of the moment the enable clears, so none is cut
      // there. Those sent while the port is disabled are lost, and so are
      // those up to the next marker when it aligns there.
      for (int port = 0; port < PORTS; port++) begin
        real         pin;
        int          quiet_from;
        int          quiet_to;
        int          kept;
        int          after_first;
        link_event_t drop;
        pin        = tx[port].beat_time(tx[port].beat, lane_period[port]);
        quiet_from = tx[port].beat + int'($floor((clear_at - QUIET_BEFORE - pin) / lane_period[port]));
        quiet_to   = tx[port].beat + int'($floor((clear_at + QUIET_AFTER - pin) / lane_period[port])) + 1;
        if (quiet_from < tx[port].beat)
          quiet_from = tx[port].beat;
        send_span(port, tx[port].beat, quiet_from, marker[port], INTERVAL, 1);
        kept = tx[port].pushed - 1;
        send_span(port, quiet_from, quiet_to, marker[port], INTERVAL, 0);
        send_span(port, quiet_to, marker[port], marker[port], INTERVAL, 1);
        tx[port].send_marker(1);
        after_first = tx[port].pushed;
        send_span(port, marker[port] + 1, marker[port] + INTERVAL, marker[port], INTERVAL, 1);
        tx[port].send_marker(1);

        drop.kind       = LINK_DROP;
        drop.lane       = 0;
        drop.first      = kept;
        drop.last       = kept;
        drop.stop       = after_first;
        drop.drop_first = -1;
        drop.drop_last  = -1;
        drop.drop_stop  = UNKNOWN;
        models[port].add_event(drop);
        drop.first = after_first - 1;
        drop.last  = tx[port].pushed - 1;
        drop.stop  = tx[port].pushed;
        models[port].add_event(drop);
        void'(tx[port].send_new(8));
        void'(tx[port].send_gap(1));
        aligned_before[port] = aligned_records[port];
      end

      repeat (cycles - handshake - 1) @(posedge reg_clk);
      toggle_enables(first, second);
      if (second < start + cycles * REG_NS - 0.01 || second > start + cycles * REG_NS + 0.01)
        fail($sformatf("port enable set by a request sampled at %0.3f ns, planned for %0.3f ns",
                       second, start + cycles * REG_NS));
      wait_all_sent();
      wait_cycles(40);

      // that marker or the next, told apart by the stamp of evt_aligned
      for (int port = 0; port < PORTS; port++) begin
        real next;
        next = tx[port].beat_time(marker[port] + INTERVAL, lane_period[port]);
        if ((lane_seen[port] & EV_SKEW) != 0) begin
          skewed[port]++;
          offsets[port] = {offsets[port], $sformatf(" %0.1f", offset)};
        end else if (real'(aligned_stamp[port]) < stamp_estimate(next))
          on_first[port]++;
        if (aligned_records[port] != aligned_before[port] + 1)
          fail($sformatf("port %0d: %0d aligned events for a port enable %0.1f ns after a marker",
                         port, aligned_records[port] - aligned_before[port], offset));
        lane_require(port, EV_ALIGNED, $sformatf("port enable %0.1f ns after a marker", offset));
        lane_expect(port, EV_REALIGN | EV_ALIGNED | EV_SKEW, width_set(0));
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d of %0d alignments on the marker at the enable, %0d with evt_skew",
               port, on_first[port], POINTS, skewed[port]);
      if (skewed[port] != 0)
        fail($sformatf("port %0d: evt_skew at %0d of %0d port enable points (ns after the marker:%s)",
                       port, skewed[port], POINTS, offsets[port]));
      lane_expect(port, '0, width_set(0));
    end
    $display("port enable points placed within %0.3f ns", placement);
    drain();
  endtask

  // Every lane of port p is moved to one phase, 0.66 + 0.22 * p / 3 of a
  // lane cycle, and one lane DEPTH - 5 blocks behind the others, so the skew
  // is DEPTH - 5 words and the early lanes hold DEPTH - 3 words in the cycle
  // in which the marker beat is read. At each point REALIGN is written once
  // to start a search, and a second time so that it is sampled 3 to 9 ns
  // after the next marker reaches the pins, in three passes. At 6 ns the
  // second realignment takes effect in the cycle of the alignment read, and
  // each nanosecond moves it by one core cycle. Each point must realign once
  // for each write without a skew error, end aligned, and deliver the flits
  // behind the second marker.
  task automatic realign_at_alignment();
    localparam int PASSES     = 3;
    localparam int FIRST_NS   = 3;
    localparam int LAST_NS    = 9;
    localparam int POINTS     = PASSES * (LAST_NS - FIRST_NS + 1);
    localparam int BEHIND     = DEPTH - 5;
    localparam int GAP        = 24;
    localparam int FIRST_RISE = 12;
    int        skewed [PORTS];
    int        twice [PORTS];
    string     offsets [PORTS];
    real       placement;

    // one phase per port and the skew
    wait_all_sent();
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++) begin
      for (int lane = 0; lane < 8; lane++) begin
        real target;
        real phase;
        target = 0.66 + 0.22 * port / 3.0;
        phase  = lane_phase[8 * port + lane] / lane_period[port];
        phase  = phase - $floor(phase);
        if (phase > target) begin
          target += 1.0;
          tx[port].lane_delay[lane]++;
        end
        slip_lane(port, lane, (target - phase) * lane_period[port]);
      end
      set_skew(port, (2 * port + 1) % 8, BEHIND, 0);
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
      tx[port].realign_at_next_marker();
      skewed[port]  = 0;
      twice[port]   = 0;
      offsets[port] = "";
    end
    write_realign(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      tx[port].send_idle(20);
      tx[port].send_marker();
    end
    wait_all_sent();
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_REALIGN | EV_ALIGNED, "realignment at one phase with the skew");
      lane_expect(port, EV_REALIGN | EV_ALIGNED | EV_SKEW, width_set(0));
    end

    placement = 0.0;
    for (int k = 0; k < POINTS; k++) begin
      real offset;
      real start;
      real second;
      int  cycles;
      int  beat [PORTS];
      int  realigns [PORTS];
      int  alignments [PORTS];
      real worst;
      offset = (FIRST_NS + k % (LAST_NS - FIRST_NS + 1)) * core_ns;

      // The first write is sampled on the next rise of reg_clk and the
      // second on one of the eight rises from FIRST_RISE on, whichever a
      // marker beat fits best.
      @(posedge reg_clk);
      start  = $realtime;
      cycles = 0;
      worst  = 1.0e9;
      for (int c = FIRST_RISE; c < FIRST_RISE + 8; c++) begin
        int  choice [PORTS];
        real error;
        bit  usable;
        error  = 0.0;
        usable = 1;
        for (int port = 0; port < PORTS; port++) begin
          real target;
          real next_pin;
          target       = start + c * REG_NS - offset;
          next_pin     = tx[port].beat_time(tx[port].beat, lane_period[port]);
          choice[port] = tx[port].beat + int'($floor((target - next_pin) / lane_period[port] + 0.5));
          if (choice[port] <= tx[port].beat)
            usable = 0;
          else begin
            real miss;
            miss = tx[port].beat_time(choice[port], lane_period[port]) - target;
            if (miss < 0.0)
              miss = -miss;
            if (miss > error)
              error = miss;
          end
        end
        if (usable && error < worst) begin
          worst  = error;
          cycles = c;
          beat   = choice;
        end
      end
      if (cycles == 0) begin
        fail($sformatf("no marker beat found for a REALIGN write %0.1f ns after it", offset));
        continue;
      end
      if (worst > placement)
        placement = worst;

      for (int port = 0; port < PORTS; port++) begin
        tx[port].realign_at_next_marker();
        tx[port].send_idle(beat[port] - tx[port].beat);
        tx[port].send_marker();
        tx[port].send_idle(GAP);
        tx[port].send_marker();
        void'(tx[port].send_new(3));
        void'(tx[port].send_gap(1));
        realigns[port]   = realign_records[port];
        alignments[port] = aligned_records[port];
      end
      write_realign(4'b1111);
      second = start + cycles * REG_NS;
      if ($realtime > second - REG_NS)
        fail($sformatf("first REALIGN acknowledged %0.1f ns after it was sent, too late for the second",
                       $realtime - start));
      while ($realtime < second - 1.5 * REG_NS)
        @(posedge reg_clk);
      write_realign(4'b1111);
      wait_all_sent();
      wait_cycles(40);

      for (int port = 0; port < PORTS; port++) begin
        int realigned;
        realigned = realign_records[port] - realigns[port];
        if ((lane_seen[port] & EV_SKEW) != 0) begin
          skewed[port]++;
          offsets[port] = {offsets[port], $sformatf(" %0.0f", offset)};
        end else if (realigned != 2)
          fail($sformatf("port %0d: %0d realignments for two REALIGN writes, the second %0.1f ns after a marker",
                         port, realigned, offset));
        if (aligned_records[port] - alignments[port] > 1)
          twice[port]++;
        if (aligned_stamp[port] <= realign_stamp[port])
          fail($sformatf("port %0d: not aligned after a REALIGN %0.1f ns after a marker", port, offset));
        lane_require(port, EV_REALIGN | EV_ALIGNED, $sformatf("REALIGN %0.1f ns after a marker", offset));
        lane_expect(port, EV_REALIGN | EV_ALIGNED | EV_SKEW, width_set(0));
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d of %0d points aligned before the second REALIGN as well, %0d with evt_skew",
               port, twice[port], POINTS, skewed[port]);
      if (skewed[port] != 0)
        fail($sformatf("port %0d: evt_skew at %0d of %0d REALIGN points at the alignment (ns after the marker:%s)",
                       port, skewed[port], POINTS, offsets[port]));
      lane_expect(port, '0, width_set(0));
    end
    $display("REALIGN points placed within %0.3f ns", placement);
    drain();
  endtask

  // ==========================================================================
  // Test: width changes
  // ==========================================================================

  // A message that must be rejected: evt_protocol and no change of map.
  task automatic rejected(int port, string what);
    void'(tx[port].send_new(3));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(40);
    lane_require(port, EV_PROTOCOL, what);
  endtask

  // One good copy and seven bad ones, each bad copy with a map bit cleared
  // and so a failing CRC-8. The message is accepted.
  task automatic one_good_copy(int port, int good, bit [23:0] map);
    bit [23:0] lowest;
    lowest = map & (~map + 24'd1);
    tx[port].send_message(0, map, 0, tx[port].next_seq, 1);
    for (int lane = 0; lane < 8; lane++)
      if (lane != good)
        tx[port].corrupt_message(lane, 1, {8'd0, lowest});
    void'(tx[port].send_new(3));
    void'(tx[port].send_gap(1));
  endtask

  // Checks at x8 that every lane's copy takes part in: maps that name one
  // lane twice, for every pair of slots, and bad copies beside a good one.
  task automatic width_copies(int port);
    lane_expect(port, EV_PROTOCOL, width_set(0));
    for (int first = 0; first < 8; first++)
      for (int other = first + 1; other < 8; other++) begin
        bit [23:0] map;
        map = MAP_IDENTITY;
        map[3*other +: 3] = 3'(first);
        tx[port].send_message(0, map, 0, tx[port].next_seq, 0);
      end
    rejected(port, "maps that name a lane twice");

    // one good copy in turn with a map bit cleared and a fitting CRC-8
    lane_expect(port, EV_PROTOCOL | ev_suspect(8'hFF), width_set(0));
    for (int lane = 0; lane < 8; lane++) begin
      bit [23:0] map;
      map = pack_map(1, 2, 3, 4, 5, 6, 7, 0);
      tx[port].send_message(0, map, 0, tx[port].next_seq, 0);
      tx[port].corrupt_message(lane, 1, {8'd0, map & (~map + 24'd1)});
      tx[port].reseal_message(lane);
    end
    rejected(port, "one good copy that disagrees with the others");

    // a first beat with E2 on one lane and E1 on the others starts the
    // message; that lane's copy is bad and no protocol error is raised
    lane_expect(port, EV_WIDTH | ev_suspect(8'h20), width_set(0));
    tx[port].send_message(0, MAP_IDENTITY, 0, tx[port].next_seq, 1);
    tx[port].corrupt_message(5, 0, {TYPE_MSG0 ^ TYPE_MSG1, 24'd0});
    void'(tx[port].send_new(2));
    wait_sent(port);
    wait_cycles(40);
    lane_require(port, EV_WIDTH | ev_suspect(8'h20), "E2 beside E1 in the first beat");

    lane_expect(port, EV_WIDTH | ev_suspect(8'hFF), width_set(0));
    one_good_copy(port, 0, pack_map(7, 6, 5, 4, 3, 2, 1, 0));
    one_good_copy(port, 7, MAP_IDENTITY);
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH | ev_suspect(8'hFF), "one good copy");
    lane_expect(port, '0, width_set(0));
  endtask

  // x8 to x4 to x2 and back while flits keep arriving, a corrupted copy, a
  // message during a pending change, invalid messages and a wrong sequence
  // number at the switch.
  task automatic width_sequence(int port);
    bit [11:0] start;
    start = tx[port].next_seq;
    lane_expect(port, EV_WIDTH, 4'b0011);
    void'(tx[port].send_new(20));
    void'(tx[port].send_gap(1));
    tx[port].send_message(1, map4(0, 1, 2, 3), 3, tx[port].next_seq + 12'd3, 1);
    void'(tx[port].send_new(12));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH, "x8 to x4");

    lane_expect(port, EV_WIDTH | EV_PROTOCOL | ev_suspect(8'h04), 4'b0110);
    tx[port].send_message(2, map2(1, 0), 4, tx[port].next_seq + 12'd4, 1);
    tx[port].corrupt_message(2, 1, 32'h0000_0100);
    void'(tx[port].send_new(2));
    tx[port].send_message(0, MAP_IDENTITY, 0, tx[port].next_seq, 0);
    void'(tx[port].send_new(12));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(80);
    lane_require(port, EV_WIDTH | EV_PROTOCOL | ev_suspect(8'h04),
                 "x4 to x2 with a bad copy and a message while pending");

    lane_expect(port, EV_PROTOCOL | ev_suspect(8'h03), width_set(2));
    tx[port].send_message(1, map4(0, 1, 1, 3), 0, tx[port].next_seq, 0);
    rejected(port, "a map that names a lane twice");
    tx[port].send_message(3, map2(0, 1), 0, tx[port].next_seq, 0);
    rejected(port, "width 3");
    tx[port].send_message(0, MAP_IDENTITY, 0, tx[port].next_seq, 0);
    for (int lane = 0; lane < 8; lane++)
      tx[port].corrupt_message(lane, 0, {TYPE_MSG0 ^ TYPE_IDLE, 24'd0});
    rejected(port, "words E2 and E3 without E1");
    tx[port].send_message(1, map4(0, 1, 2, 3), 0, tx[port].next_seq, 0);
    tx[port].corrupt_message(0, 0, 32'h0000_0001);
    tx[port].reseal_message(0);
    rejected(port, "two good copies that disagree");

    lane_expect(port, EV_WIDTH | EV_SWITCH, 4'b0101);
    tx[port].send_message(0, MAP_IDENTITY, 2, tx[port].next_seq + 12'd7, 1);
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH | EV_SWITCH, "switch with another sequence number");
    width_copies(port);

    void'(tx[port].send_replay(start + 12'd10, 40));
    wait_sent(port);
  endtask

  // Permuted maps, the longest lead, and x8 straight to x2
  task automatic width_permuted(int port);
    bit [11:0] start;
    start = tx[port].next_seq;
    lane_expect(port, EV_WIDTH, 4'b0111);
    void'(tx[port].send_new(10));
    tx[port].send_message(0, pack_map(7, 6, 5, 4, 3, 2, 1, 0), 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(2));
    tx[port].send_message(2, map2(5, 3), 15, tx[port].next_seq + 12'd15, 1);
    void'(tx[port].send_new(25));
    void'(tx[port].send_gap(1));
    tx[port].send_message(1, map4(6, 4, 2, 0), 1, tx[port].next_seq + 12'd1, 1);
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH, "permuted maps");

    // three bad copies of four: a data header, a field that must be zero
    // under a fitting CRC-8, and a field that must be zero outside it
    lane_expect(port, EV_WIDTH | ev_suspect(8'h15), 4'b0011);
    tx[port].send_message(0, MAP_IDENTITY, 0, tx[port].next_seq, 1);
    tx[port].message_header(2, 1, 2'b01);
    tx[port].corrupt_message(0, 0, 32'h0000_1000);
    tx[port].reseal_message(0);
    tx[port].corrupt_message(4, 2, 32'h0000_0100);
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH | ev_suspect(8'h15), "bad copies");

    // x4 to x8 with a lead of two, then a message straight after the
    // boundary, whose copies are on every lane of the new map
    lane_expect(port, EV_WIDTH, 4'b0011);
    tx[port].send_message(1, map4(3, 2, 1, 0), 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(3));
    tx[port].send_message(0, pack_map(1, 0, 3, 2, 5, 4, 7, 6), 2, tx[port].next_seq + 12'd2, 1);
    void'(tx[port].send_new(2));
    tx[port].send_message(0, MAP_IDENTITY, 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(4));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH, "a message right after a switch");
    width_copies(port);
    void'(tx[port].send_replay(start + 12'd5, 50));
    wait_sent(port);
  endtask

  // A REALIGN write lands while a change is pending. The lead still counts,
  // the map moves at the named boundary, and the port realigns after it.
  task automatic realign_pending(int port);
    int first;
    lane_expect(port, EV_WIDTH | EV_REALIGN | EV_ALIGNED, 4'b0011);
    void'(tx[port].send_new(4));
    tx[port].send_message(1, map4(2, 3, 0, 1), 4, tx[port].next_seq + 12'd4, 1);
    first = tx[port].send_new(1);
    tx[port].send_idle(150);
    void'(tx[port].send_new(3));
    tx[port].send_idle(20);
    tx[port].send_marker();
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(1));
    wait_flit(port, first);
    write_realign(4'b0001 << port);
    wait_flit(port, first + 3);
    tx[port].realign_at_next_marker();
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH | EV_REALIGN | EV_ALIGNED, "REALIGN while a change is pending");
    lane_expect(port, '0, width_set(1));
  endtask

  // A change with lead 0 on lanes 4 to 7, then at once a change to x2 sent
  // on those lanes. The beat after word 2 of the first message is read
  // under its map, so the second message is taken and lands after its lead.
  task automatic lead_zero_pair(int port);
    lane_expect(port, EV_WIDTH, 4'b0111);
    tx[port].send_message(1, map4(0, 1, 2, 3), 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(6));
    tx[port].send_message(1, map4(4, 5, 6, 7), 0, tx[port].next_seq, 1);
    tx[port].send_message(2, map2(5, 4), 2, tx[port].next_seq + 12'd2, 1);
    void'(tx[port].send_new(12));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH, "a message right after word 2 of a change with lead 0");
    lane_expect(port, '0, width_set(2));
  endtask

  // Lane 6 misses sixteen blocks in the lead of a change to x2, with the
  // watchdog off. The other lanes overrun and the port realigns, which
  // cancels the change, but the link moves to x2 all the same. The port,
  // still at x8, must apply the link's next change, from x2 to x4, at the
  // boundary it names, and is then taken back to x8.
  task automatic change_after_cancel(int port);
    localparam int LANE = 6;
    int          first;
    int          delivered;
    int          pause_beat;
    link_event_t drop;

    lane_expect(port, ev_overrun(~(8'd1 << LANE)) | EV_REALIGN | EV_ALIGNED | EV_WIDTH |
                ev_suspect(8'hDB), 4'b0011);
    reg_write_word(ADDR_STALL_LIMIT, 32'd0);
    tx[port].send_message(2, map2(2, 5), 15, tx[port].next_seq + 12'd15, 1);
    first = tx[port].send_new(30);
    tx[port].send_idle(20);
    tx[port].send_marker();
    void'(tx[port].send_new(4));
    tx[port].send_message(1, map4(5, 2, 7, 0), 3, tx[port].next_seq + 12'd3, 1);
    void'(tx[port].send_new(3));
    delivered = tx[port].send_new(10);
    void'(tx[port].send_gap(1));

    wait_flit(port, first + 4);
    @(posedge rx_clk[8 * port + LANE]);
    #0.1;
    pause_beat = lane_beat[8 * port + LANE];
    lane_run[8 * port + LANE] = 1'b0;
    tx[port].realign_at_next_marker();
    drop.kind       = LINK_DROP;
    drop.lane       = LANE;
    drop.first      = first_flit_from(port, pause_beat - PIPE_BLOCKS - 1) - 1;
    drop.last       = first_flit_from(port, pause_beat + 1) - 1;
    drop.stop       = delivered;
    drop.drop_first = -1;
    drop.drop_last  = -1;
    drop.drop_stop  = UNKNOWN;
    models[port].add_event(drop);
    mark_stalled(port, pause_beat - PIPE_BLOCKS - 1);
    mark_uncertain(port, 200.0);
    repeat (16) @(posedge rx_clk[8 * port]);
    lane_run[8 * port + LANE] = 1'b1;
    reg_write_word(ADDR_STALL_LIMIT, STALL_RESET);
    wait_sent(port);
    wait_cycles(80);
    lane_require_any(port, ev_overrun(~(8'd1 << LANE)), "overrun in the lead of a change");
    lane_require(port, EV_REALIGN | EV_ALIGNED | EV_WIDTH | ev_suspect(8'hDB),
                 "a change from x2 taken at x8");

    lane_expect(port, EV_WIDTH, 4'b0011);
    tx[port].send_message(0, MAP_IDENTITY, 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(3));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH, "x4 back to x8");
    lane_expect(port, '0, width_set(0));
  endtask

  // A core reset alone in traffic while ports 1 and 2 run at x4 and port 3
  // at x2. Each comes back at x8 with slot s on lane s and its link keeps
  // its map. The link's next change, to the same width on another map, must
  // land at its boundary. On port 1 the flits follow the lead without a
  // pause and are read from the first one under the new map. On ports 2
  // and 3 a REALIGN write while the change is pending is served after it.
  task automatic change_after_core_reset();
    int        width_code [PORTS];
    bit [23:0] map        [PORTS];
    bit [23:0] new_map    [PORTS];
    int        first      [PORTS];
    bit [7:0]  idle_lanes [PORTS];

    new_map[1] = map4(4, 5, 6, 7);
    new_map[2] = map4(1, 0, 3, 2);
    new_map[3] = map2(4, 5);
    move_to_map(1, 1, map4(7, 6, 5, 4));
    for (int port = 0; port < PORTS; port++) begin
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
      gap_series(port, 10, 2);
    end
    wait_flit(1, tx[1].last_flit + 6);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(16);
    for (int port = 1; port < PORTS; port++) begin
      width_code[port] = tx[port].width_code;
      map[port]        = tx[port].map;
    end
    core_restart();

    for (int port = 0; port < PORTS; port++) begin
      tx[port].send_idle(40);
      tx[port].send_marker();
      if (port == 0)
        gap_series(port, 3, 2);
    end
    for (int port = 1; port < PORTS; port++) begin
      link_event_t drop;
      tx[port].width_code = width_code[port];
      tx[port].map        = map[port];
      idle_lanes[port]    = ~map_lanes(map[port], width_code[port]);
      lane_expect(port, EV_REALIGN | EV_ALIGNED | EV_WIDTH | ev_suspect(idle_lanes[port]),
                  width_set(0) | width_set(width_code[port]));
      drop.kind       = LINK_DROP;
      drop.lane       = 0;
      drop.first      = tx[port].send_new(2 * width_lanes(width_code[port])) - 1;
      drop.last       = drop.first;
      drop.drop_first = -1;
      drop.drop_last  = -1;
      drop.drop_stop  = UNKNOWN;
      tx[port].send_message(width_code[port], new_map[port], 2, tx[port].next_seq + 12'd2, 1);
      first[port] = tx[port].send_new(1);
      if (port > 1) begin
        tx[port].send_idle(200);
        void'(tx[port].send_new(1));
        tx[port].send_idle(20);
        tx[port].send_marker();
      end else
        void'(tx[port].send_new(1));
      drop.stop = tx[port].send_new(10);
      void'(tx[port].send_gap(1));
      models[port].add_event(drop);
    end

    fork
      begin
        wait_flit(2, first[2]);
        wait_flit(3, first[3]);
        write_realign(4'b1100);
      end
      begin
        wait_flit(2, first[2] + 1);
        tx[2].realign_at_next_marker();
      end
      begin
        wait_flit(3, first[3] + 1);
        tx[3].realign_at_next_marker();
      end
    join
    drain();
    lane_require(0, EV_ALIGNED, "alignment after a core reset");
    lane_expect(0, '0, width_set(0));
    lane_require(1, EV_ALIGNED | EV_WIDTH | ev_suspect(idle_lanes[1]),
                 "a change after a core reset with flits straight after its lead");
    lane_expect(1, '0, width_set(width_code[1]));
    for (int port = 2; port < PORTS; port++) begin
      lane_require(port, EV_ALIGNED | EV_WIDTH | EV_REALIGN | ev_suspect(idle_lanes[port]),
                   "a change after a core reset, and REALIGN while it is pending");
      lane_expect(port, '0, width_set(width_code[port]));
    end
    for (int port = 1; port < PORTS; port++) begin
      check_status(port, 1, width_code[port], 8'hFF, 8'h00, new_map[port]);
      check_counters(port, FLIT_COUNTERS);
    end
    move_to_map(1, 0, MAP_IDENTITY);
  endtask

  // Pairs of messages on the same lanes: the first switches at once, the
  // second one flit later. Each first flit carries its own message's number.
  task automatic switch_pairs(int port);
    lane_expect(port, EV_WIDTH, width_set(0));
    for (int pair = 0; pair < 4; pair++) begin
      bit [23:0] map;
      map = pair % 2 ? pack_map(7, 6, 5, 4, 3, 2, 1, 0) : pack_map(1, 0, 3, 2, 5, 4, 7, 6);
      tx[port].send_message(0, map, 0, tx[port].next_seq, 1);
      tx[port].send_message(0, MAP_IDENTITY, 1, tx[port].next_seq + 12'd1, 1);
      void'(tx[port].send_new(3));
    end
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH, "two switches one flit apart");
    lane_expect(port, '0, width_set(0));
  endtask

  // A REALIGN write held over a lead realigns the port at the switch while
  // flits keep coming, so the first flit under the new map is lost. The
  // realignment drops the switch check.
  task automatic realign_at_switch(int port);
    int first;
    lane_expect(port, EV_WIDTH | EV_REALIGN | EV_ALIGNED, 4'b0011);
    tx[port].send_message(1, map4(4, 5, 6, 7), 3, tx[port].next_seq + 12'd3, 1);
    first = tx[port].send_new(1);
    tx[port].send_idle(150);
    void'(tx[port].send_new(10));
    tx[port].send_idle(20);
    tx[port].send_marker();
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(1));
    wait_flit(port, first);
    write_realign(4'b0001 << port);
    wait_flit(port, first + 2);
    tx[port].realign_at_next_marker();
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH | EV_REALIGN | EV_ALIGNED,
                 "REALIGN held to a switch in mid-traffic");
    lane_expect(port, '0, width_set(1));
  endtask

  // Flits 'first' to first + sent - 1 reach the port as the x2 flits that
  // 'beats' make up, eight to a flit, and fail their CRC. The beats left
  // over are dropped at the next marker, and the flits they came from are
  // lost.
  task automatic slipped_flits(int port, int first, int sent, bit [63:0] beats [$]);
    for (int index = first; index < first + sent; index++) begin
      wait_flit(port, index);
      if (8 * (index - first + 1) <= beats.size()) begin
        flit_t flit;
        for (int beat = 0; beat < 8; beat++)
          flit[64*beat +: 64] = beats[8 * (index - first) + beat];
        models[port].log[index].data  = flit;
        models[port].log[index].exact = 0;
      end else
        models[port].log[index].deliver = 0;
    end
  endtask

  // At x2 on lanes 4 and 6, a data beat in mid-flit whose lane 4 header is
  // received as 10 is a control beat, and a marker beat with data headers
  // on both lanes is a data beat. Each moves the port's flit boundary by a
  // beat until the next marker.
  task automatic header_slips(int port);
    bit [63:0] beats [$];
    bit [11:0] seq;
    flit_t     flit;
    int        first;
    int        beat;

    lane_expect(port, EV_WIDTH, 4'b0101);
    tx[port].send_message(2, map2(4, 6), 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(4));
    wait_sent(port);
    wait_cycles(40);
    lane_require(port, EV_WIDTH, "x8 to x2");
    lane_expect(port, '0, width_set(2));

    // a data word read as a control word, of a type that has no meaning
    seq   = tx[port].next_seq;
    first = tx[port].send_new(1);
    flit  = tx[port].sent[int'(seq)];
    beat  = 3;
    while (flit[64*beat + 24 +: 8] inside {TYPE_MARKER, TYPE_MSG0, TYPE_MSG1, TYPE_MSG2})
      beat++;
    tx[port].item_header(8'h10, beat, SYNC_CONTROL);
    void'(tx[port].send_new(2));
    for (int index = 0; index < 3; index++) begin
      flit = tx[port].sent[int'(seq + 12'(index))];
      for (int b = 0; b < 8; b++)
        if (index != 0 || b != beat)
          beats.push_back(flit[64*b +: 64]);
    end
    tx[port].send_marker();
    void'(tx[port].send_new(4));
    void'(tx[port].send_gap(1));
    slipped_flits(port, first, 3, beats);
    wait_sent(port);

    // a marker read as a data beat
    beats.delete();
    tx[port].send_marker();
    tx[port].item_header(8'h50, 0, SYNC_DATA);
    seq   = tx[port].next_seq;
    first = tx[port].send_new(2);
    beats.push_back({2{TYPE_MARKER, 24'd0}});
    for (int index = 0; index < 2; index++) begin
      flit = tx[port].sent[int'(seq + 12'(index))];
      for (int b = 0; b < 8; b++)
        beats.push_back(flit[64*b +: 64]);
    end
    tx[port].send_marker();
    void'(tx[port].send_new(4));
    void'(tx[port].send_gap(1));
    slipped_flits(port, first, 2, beats);
    wait_sent(port);
    wait_cycles(40);
  endtask

  // With the watchdog off, a lane of the x2 map stops during a lead of 15
  // and the overrun realignment cancels the change to x8 that the link
  // makes. The port aligns at x2 behind the link and takes 'held' beats of
  // x8 flits before the link's next message, with lead 0, lands. The flits
  // after it must come through under its map.
  task automatic map_in_partial_flit(int port, int held);
    link_event_t drop;
    int          first;
    int          pause_beat;

    lane_expect(port, EV_WIDTH | ev_overrun(8'hFF) | EV_REALIGN | EV_ALIGNED, 4'b0111);
    tx[port].send_message(2, map2(3, 5), 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(4));
    tx[port].send_message(0, MAP_IDENTITY, 15, tx[port].next_seq + 12'd15, 1);
    first = tx[port].send_new(40);
    wait_flit(port, first + 2);

    @(posedge rx_clk[8 * port + 3]);
    #0.1;
    pause_beat = lane_beat[8 * port + 3];
    lane_run[8 * port + 3] = 1'b0;
    drop.kind       = LINK_DROP;
    drop.lane       = 3;
    drop.first      = first_flit_from(port, pause_beat - PIPE_BLOCKS - 1) - 1;
    drop.last       = first_flit_from(port, pause_beat + 1) - 1;
    drop.stop       = tx[port].last_flit + 1;
    drop.drop_first = -1;
    drop.drop_last  = -1;
    drop.drop_stop  = UNKNOWN;
    tx[port].realign_at_next_marker();
    models[port].add_event(drop);
    mark_stalled(port, pause_beat - PIPE_BLOCKS - 1);
    mark_uncertain(port, 200.0);
    wait_cycles(150);
    lane_run[8 * port + 3] = 1'b1;

    // port at x2 on lanes 3 and 5, link at x8
    wait_sent(port);
    tx[port].send_idle(20);
    tx[port].send_marker();
    first = tx[port].send_new(held / 2);
    drop.first = first - 1;
    drop.last  = first - 1;
    drop.stop  = first + held / 2;
    models[port].add_event(drop);
    tx[port].send_message(0, pack_map(7, 6, 5, 4, 3, 2, 1, 0), 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(80);
    lane_require(port, EV_WIDTH | EV_REALIGN | EV_ALIGNED,
                 $sformatf("lead 0 over %0d beats of an x2 flit", held));
    lane_expect(port, '0, width_set(0));
  endtask

  // Idles and a marker come between the flits of a lead. They are control
  // beats and must not count, so the map moves after the third flit only.
  task automatic lead_over_control(int port, int width_code, bit [23:0] map);
    lane_expect(port, EV_WIDTH, width_set(tx[port].width_code) | width_set(width_code));
    tx[port].send_message(width_code, map, 3, tx[port].next_seq + 12'd3, 1);
    void'(tx[port].send_new(1));
    tx[port].send_idle(6);
    void'(tx[port].send_new(1));
    tx[port].send_idle(20);
    tx[port].send_marker();
    tx[port].send_idle(2);
    void'(tx[port].send_new(6));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH, "idles and a marker in a lead");
    lane_expect(port, '0, width_set(width_code));
  endtask

  // At x2 one lane of the map stops and is failed, so the message that
  // moves the link to another map reaches the port on 'carrier' alone. Its
  // lead has idles between the flits, and only the flits must count.
  task automatic lead_on_one_lane(int port, int carrier, int stopped, bit [23:0] new_map);
    int event_index;
    int first;

    lane_expect(port, EV_WIDTH, width_set(tx[port].width_code) | width_set(2));
    tx[port].send_message(2, map2(stopped, carrier), 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(4));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(40);
    lane_require(port, EV_WIDTH, "x2 on two lanes");

    // stop and failure
    lane_expect(port, ev_failed(8'd1 << stopped) | ev_overrun(~(8'd1 << stopped)) |
                EV_REALIGN | EV_ALIGNED | EV_WIDTH, width_set(2));
    first = tx[port].send_new(20);
    wait_flit(port, first + 8);
    stop_lane(port, stopped, event_index);
    wait_flit(port, first + 16);
    realign_point(port, event_index);

    // lead of three flits with idles inside it
    tx[port].send_message(2, new_map, 3, tx[port].next_seq + 12'd3, 1);
    void'(tx[port].send_new(1));
    tx[port].send_idle(12);
    void'(tx[port].send_new(1));
    tx[port].send_idle(3);
    void'(tx[port].send_new(5));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(80);
    lane_require(port, ev_failed(8'd1 << stopped) | EV_WIDTH, "lead on one lane of the map");

    lane_expect(port, EV_ALIGNED, width_set(2));
    start_lane(port, stopped);
    rejoin_lane(port, stopped, event_index);
    void'(tx[port].send_new(4));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_expect(port, '0, width_set(2));
  endtask

  // A good change with lead 0 to 'map' at 'width_code', unless the port is
  // there already.
  task automatic move_to_map(int port, int width_code, bit [23:0] map);
    if (tx[port].width_code == width_code && tx[port].map == map)
      return;
    lane_expect(port, EV_WIDTH, width_set(tx[port].width_code) | width_set(width_code));
    tx[port].send_message(width_code, map, 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(4));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(40);
    lane_require(port, EV_WIDTH, "a good change with lead 0");
    lane_expect(port, '0, width_set(width_code));
  endtask

  // At x8 on the identity map, word 2 of a change with lead 2 arrives as E2
  // on lanes 2, 3, 6 and 7. The lead still counts x8 flits, so the map moves
  // after four beats. A second change one flit after the switch must not
  // meet a pending one.
  task automatic lead_with_bad_word2_x8(int port);
    localparam bit [7:0] BAD = 8'hCC;
    bit [23:0] new_map;
    new_map = pack_map(3, 2, 1, 0, 7, 6, 5, 4);
    move_to_map(port, 0, MAP_IDENTITY);

    lane_expect(port, EV_WIDTH | ev_suspect(BAD), width_set(0));
    void'(tx[port].send_new(3));
    tx[port].send_message(0, new_map, 2, tx[port].next_seq + 12'd2, 1);
    for (int lane = 0; lane < 8; lane++)
      if (BAD[lane])
        tx[port].message_type(lane, 2, TYPE_MSG1);
    void'(tx[port].send_new(3));
    tx[port].send_message(0, MAP_IDENTITY, 1, tx[port].next_seq + 12'd1, 1);
    void'(tx[port].send_new(6));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH | ev_suspect(BAD), "lead of x8 flits with word 2 bad on four lanes");
    lane_expect(port, '0, width_set(0));
  endtask

  // At x4 on lanes 1, 2, 3 and 6, a change to x2 on lanes 1 and 3 with
  // lead 1 has one good copy, on lane 2. Lane 1 has a bad type in word 0,
  // and word 2 arrives as E2 on lane 3 and as EB on lane 6. The lead is one
  // x4 flit, and after the switch lanes 2 and 6 carry idles. The change back
  // to x4 two flits later must be accepted.
  task automatic lead_with_bad_word2_x4(int port);
    move_to_map(port, 1, map4(1, 2, 3, 6));

    lane_expect(port, EV_WIDTH | ev_suspect(8'h4A), width_set(1) | width_set(2));
    void'(tx[port].send_new(3));
    tx[port].send_message(2, map2(1, 3), 1, tx[port].next_seq + 12'd1, 1);
    tx[port].message_type(1, 0, TYPE_MSG0 ^ 8'h10);
    tx[port].message_type(3, 2, TYPE_MSG1);
    tx[port].message_type(6, 2, 8'hEB);
    void'(tx[port].send_new(3));
    tx[port].send_message(1, map4(1, 2, 3, 6), 1, tx[port].next_seq + 12'd1, 1);
    void'(tx[port].send_new(6));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH | ev_suspect(8'h4A), "lead of an x4 flit with one good copy");
    lane_expect(port, '0, width_set(1));
  endtask

  // At x4 on lanes 0 to 3, lane 2 stops and the watchdog fails it. A change
  // with lead 2 then comes on lanes 0, 1 and 3, where lane 0 reads word 1
  // alone (words 0 and 2 arrive with type EB). Lane 0 still carries the
  // message, so the lead counts x4 flits and a change one flit after the
  // switch must be accepted. The lane then rejoins.
  task automatic lead_beside_failed_lane(int port);
    localparam int STOPPED = 2;
    int event_index;
    int first;

    move_to_map(port, 1, map4(0, 1, 2, 3));

    // stop and failure
    lane_expect(port, ev_failed(8'd1 << STOPPED) | ev_overrun(~(8'd1 << STOPPED)) |
                EV_REALIGN | EV_ALIGNED, width_set(1));
    first = tx[port].send_new(20);
    wait_flit(port, first + 8);
    stop_lane(port, STOPPED, event_index);
    wait_flit(port, first + 16);
    realign_point(port, event_index);
    wait_sent(port);
    wait_cycles(40);
    lane_require(port, ev_failed(8'd1 << STOPPED), "a lane of an x4 map failed");

    // lead of two x4 flits on three lanes
    lane_expect(port, EV_WIDTH | ev_suspect(8'h01), width_set(1));
    tx[port].send_message(1, map4(0, 1, 3, 4), 2, tx[port].next_seq + 12'd2, 1);
    tx[port].message_type(0, 0, 8'hEB);
    tx[port].message_type(0, 2, 8'hEB);
    void'(tx[port].send_new(3));
    tx[port].send_message(1, map4(4, 5, 6, 7), 1, tx[port].next_seq + 12'd1, 1);
    void'(tx[port].send_new(6));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH | ev_suspect(8'h01),
                 "lead of x4 flits with word 1 alone on lane 0 beside a failed lane");

    lane_expect(port, EV_ALIGNED, width_set(1));
    start_lane(port, STOPPED);
    rejoin_lane(port, STOPPED, event_index);
    void'(tx[port].send_new(4));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_expect(port, '0, width_set(1));
  endtask

  // At x8 on the identity map, a line error hits the type byte of every word
  // on lanes 1, 2, 4 and 6, which read E9, F2 and E6. No word on these lanes
  // has a message type, yet the lead still counts x8 flits of the old map. A
  // change back to the identity map 'after' flits past the switch must be
  // accepted.
  task automatic lead_with_mistyped_copies(int port, int width_code, bit [23:0] new_map,
                                           int lead, int after);
    localparam bit [7:0] BAD = 8'h56;
    move_to_map(port, 0, MAP_IDENTITY);

    lane_expect(port, EV_WIDTH | ev_suspect(BAD), width_set(0) | width_set(width_code));
    void'(tx[port].send_new(3));
    tx[port].send_message(width_code, new_map, lead, tx[port].next_seq + 12'(lead), 1);
    for (int lane = 0; lane < 8; lane++)
      if (BAD[lane]) begin
        tx[port].message_type(lane, 0, 8'hE9);
        tx[port].message_type(lane, 1, 8'hF2);
        tx[port].message_type(lane, 2, 8'hE6);
      end
    void'(tx[port].send_new(lead + after));
    tx[port].send_message(0, MAP_IDENTITY, 1, tx[port].next_seq + 12'd1, 1);
    void'(tx[port].send_new(6));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH | ev_suspect(BAD),
                 $sformatf("lead of %0d x8 flits with every word mistyped on four lanes", lead));
    lane_expect(port, '0, width_set(0));
  endtask

  // A change with a lead whose first beat arrives with the headers of the
  // lanes in 'hit' read as 'sync' (00 or 11) and the words intact. With
  // 'idle_hit' set, two idles come between word 2 and the first lead flit,
  // the first with the headers of those lanes read as 00. The lead still
  // counts flits of the width the message was sent at, so the map moves at
  // the boundary it names and the two flits after it are read under the new
  // map. A change back to the identity map must then be accepted.
  task automatic lead_with_hit_headers(int port, int width_code, bit [23:0] new_map, int lead,
                                       bit [7:0] hit, bit [1:0] sync, bit [7:0] idle_hit);
    lane_expect(port, EV_WIDTH, width_set(tx[port].width_code) | width_set(width_code));
    void'(tx[port].send_new(3));
    tx[port].send_message(width_code, new_map, lead, tx[port].next_seq + 12'(lead), 1);
    if (idle_hit != 8'h00)
      tx[port].send_bad_headers(idle_hit, 2, 2);
    void'(tx[port].send_new(1));
    tx[port].item_header(hit, 0, sync);
    void'(tx[port].send_new(lead + 1));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH,
                 $sformatf("map change after lead %0d with the headers of lanes %02h hit in its first beat",
                           lead, hit));

    lane_expect(port, EV_WIDTH, width_set(width_code) | width_set(0));
    tx[port].send_message(0, MAP_IDENTITY, 1, tx[port].next_seq + 12'd1, 1);
    void'(tx[port].send_new(6));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH, "a change back to x8 after a lead with header hits");
    lane_expect(port, '0, width_set(0));
  endtask

  // Half the lanes of the map stop and are failed, lane 2 among the live
  // ones. A change with a lead then moves the port to a map on the live
  // lanes. The carriers are exactly the live lanes of the map, so the lead
  // counts flits of the old width and the flits after the boundary are read
  // under the new map. The stopped lanes then rejoin one at a time.
  task automatic lead_on_live_half(int port, int width_code, bit [23:0] map, bit [7:0] stopped,
                                   int new_width, bit [23:0] new_map, int lead);
    int event_index [8];
    int first;

    move_to_map(port, width_code, map);

    // Stop one lane at a time and let the port realign before the next stop.
    // Stops a few flits apart pushed the read delay past the stamp window.
    lane_expect(port, ev_failed(stopped) | ev_overrun(~stopped) | EV_REALIGN | EV_ALIGNED,
                width_set(width_code));
    for (int lane = 0; lane < 8; lane++)
      if (stopped[lane]) begin
        first = tx[port].send_new(12);
        wait_flit(port, first + 4);
        stop_lane(port, lane, event_index[lane]);
        wait_flit(port, first + 10);
        realign_point(port, event_index[lane]);
        wait_sent(port);
        wait_cycles(40);
      end
    lane_require(port, ev_failed(stopped), $sformatf("lanes %02h of the map failed", stopped));

    // lead on the live half
    lane_expect(port, EV_WIDTH, width_set(width_code) | width_set(new_width));
    void'(tx[port].send_new(2));
    tx[port].send_message(new_width, new_map, lead, tx[port].next_seq + 12'(lead), 1);
    void'(tx[port].send_new(lead + 4));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH,
                 $sformatf("lead %0d on the live half of the map beside failed lanes %02h",
                           lead, stopped));

    for (int lane = 0; lane < 8; lane++)
      if (stopped[lane]) begin
        lane_expect(port, EV_ALIGNED, width_set(new_width));
        start_lane(port, lane);
        rejoin_lane(port, lane, event_index[lane]);
      end
    void'(tx[port].send_new(4));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_expect(port, '0, width_set(new_width));
  endtask

  task automatic test_width();
    startup();
    fork
      width_sequence(0);
      width_permuted(1);
      width_sequence(2);
      width_permuted(3);
    join
    realign_pending(2);
    fork
      change_after_cancel(1);
      lead_zero_pair(3);
    join
    drain();
    check_status(0, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    check_status(1, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 8'h5F);
    change_after_core_reset();

    // switch checks, map changes inside a flit and slipped flit boundaries
    reg_write_word(ADDR_STALL_LIMIT, 32'd0);
    fork
      begin
        switch_pairs(0);
        map_in_partial_flit(0, 2);
      end
      begin
        realign_at_switch(1);
        map_in_partial_flit(1, 4);
      end
      map_in_partial_flit(2, 6);
      header_slips(3);
    join
    reg_write_word(ADDR_STALL_LIMIT, STALL_RESET);
    drain();
    check_status(2, 1, 0, 8'hFF, 8'h00, pack_map(7, 6, 5, 4, 3, 2, 1, 0));
    check_status(3, 1, 2, 8'hFF, 8'h00, map2(4, 6));
    check_counters(3, 8'h0C);

    // control beats and a failed lane of the map inside a lead
    fork
      lead_on_one_lane(0, 7, 2, map2(4, 5));
      lead_on_one_lane(1, 3, 5, map2(0, 1));
      lead_on_one_lane(2, 6, 1, map2(2, 3));
      lead_over_control(3, 0, MAP_IDENTITY);
    join
    drain();
    check_status(0, 1, 2, 8'hFF, 8'h00, map2(4, 5));
    check_status(1, 1, 2, 8'hFF, 8'h00, map2(0, 1));
    check_status(2, 1, 2, 8'hFF, 8'h00, map2(2, 3));
    check_status(3, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);

    // bad copies in a change with a lead, one beside a failed lane
    fork
      begin
        lead_with_bad_word2_x4(0);
        lead_beside_failed_lane(0);
      end
      lead_with_bad_word2_x8(1);
      lead_with_bad_word2_x4(2);
      lead_with_bad_word2_x8(3);
    join
    drain();
    check_status(0, 1, 1, 8'hFF, 8'h00, map4(4, 5, 6, 7));
    check_status(1, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    check_status(2, 1, 1, 8'hFF, 8'h00, map4(1, 2, 3, 6));
    check_status(3, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);

    // every word mistyped on four lanes in a change with a lead
    fork
      lead_with_mistyped_copies(0, 1, map4(6, 1, 4, 3), 3, 2);
      lead_with_mistyped_copies(1, 0, pack_map(3, 7, 5, 4, 6, 2, 0, 1), 1, 1);
      lead_with_mistyped_copies(2, 1, map4(7, 4, 2, 0), 3, 2);
      lead_with_mistyped_copies(3, 0, pack_map(3, 7, 5, 4, 6, 2, 0, 1), 1, 1);
    join
    drain();
    for (int port = 0; port < PORTS; port++)
      check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);

    // header hits in the first beat of a lead
    fork
      lead_with_hit_headers(0, 2, map2(7, 4), 3, 8'hB8, 2'b00, 8'h00);
      lead_with_hit_headers(1, 1, map4(6, 3, 5, 0), 3, 8'h93, 2'b11, 8'h64);
      begin
        move_to_map(2, 1, map4(1, 2, 5, 6));
        lead_with_hit_headers(2, 1, map4(0, 3, 4, 7), 1, 8'h24, 2'b11, 8'h40);
      end
      begin
        move_to_map(3, 2, map2(3, 6));
        lead_with_hit_headers(3, 2, map2(1, 5), 2, 8'h48, 2'b00, 8'h00);
      end
    join
    drain();
    for (int port = 0; port < PORTS; port++)
      check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);

    // a change on the live half of a map beside failed lanes
    fork
      lead_on_live_half(0, 1, map4(0, 1, 2, 3), 8'h09, 2, map2(2, 1), 2);
      lead_on_live_half(1, 0, MAP_IDENTITY, 8'hB1, 1, map4(3, 2, 6, 1), 2);
      lead_on_live_half(2, 1, map4(2, 5, 6, 7), 8'hA0, 2, map2(6, 2), 3);
      lead_on_live_half(3, 0, MAP_IDENTITY, 8'hCA, 1, map4(0, 2, 4, 5), 3);
    join
    drain();
    check_status(0, 1, 2, 8'hFF, 8'h00, map2(2, 1));
    check_status(1, 1, 1, 8'hFF, 8'h00, map4(3, 2, 6, 1));
    check_status(2, 1, 2, 8'hFF, 8'h00, map2(6, 2));
    check_status(3, 1, 1, 8'hFF, 8'h00, map4(0, 2, 4, 5));
  endtask

  // ==========================================================================
  // Test: lane failure and failover
  // ==========================================================================

  // A lane clock stops in mid-traffic. The far end keeps sending, then names
  // a map without the lane. With 'replay_at_switch' the first flit under the
  // new map is the replay of the first flit that may have been lost;
  // otherwise new flits continue up to 'switch_seq' and the replay follows.
  task automatic failover(int port, int lane, int width_code, bit [23:0] new_map, int lead,
                          bit replay_at_switch, int switch_seq, bit restart_clock);
    int        event_index;
    int        first;
    int        affected;
    bit [11:0] from;
    bit [11:0] switch_at;
    bit [3:0]  widths;

    widths = width_set(tx[port].width_code) | width_set(width_code);
    lane_expect(port, ev_failed(8'd1 << lane) | EV_WIDTH | ev_overrun(~(8'd1 << lane)) |
                EV_REALIGN | EV_ALIGNED, widths);
    first = tx[port].send_new(60);
    wait_flit(port, first + random_range(8, 14));
    stop_lane(port, lane, event_index);
    wait_flit(port, first + 30);
    realign_point(port, event_index);

    affected = first_flit_from(port, models[port].events[event_index].first);
    from     = flit_seq_of(port, affected);
    if (replay_at_switch)
      switch_at = from;
    else begin
      switch_at = 12'(switch_seq);
      void'(tx[port].send_new(int'(switch_at - tx[port].next_seq) - lead));
    end
    tx[port].send_message(width_code, new_map, lead, switch_at, 1);
    void'(tx[port].send_new(lead));
    if (replay_at_switch)
      void'(tx[port].send_replay(from, int'(tx[port].next_seq - from)));
    else begin
      void'(tx[port].send_new(20));
      void'(tx[port].send_replay(from, int'(switch_at - from)));
    end
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(80);
    lane_require(port, ev_failed(8'd1 << lane) | EV_WIDTH, "failover");

    if (restart_clock) begin
      lane_expect(port, EV_ALIGNED, width_set(width_code));
      start_lane(port, lane);
      rejoin_lane(port, lane, event_index);
      void'(tx[port].send_new(10));
      wait_sent(port);
      wait_cycles(60);
    end
    lane_expect(port, '0, width_set(width_code));
  endtask

  // At x2 on lanes 0 and 1, lane 1 stops; the move to lanes 2 and
  // 3 arrives on lane 0 alone.
  task automatic failover_x2(int port);
    lane_expect(port, EV_WIDTH, 4'b0101);
    void'(tx[port].send_new(10));
    tx[port].send_message(2, map2(0, 1), 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH, "x8 to x2");
    failover(port, 1, 2, map2(2, 3), 1, 0, int'(tx[port].next_seq) + 70, 0);
  endtask

  // At x4 on lanes 0 to 3, lane 2 stops, x4 on lanes 4 to 7 from
  // flit 500 while flits keep arriving.
  task automatic failover_x4(int port);
    tx[port].next_seq = 12'd400;
    lane_expect(port, EV_WIDTH, 4'b0011);
    void'(tx[port].send_new(20));
    tx[port].send_message(1, map4(0, 1, 2, 3), 0, tx[port].next_seq, 1);
    void'(tx[port].send_new(10));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_WIDTH, "x8 to x4");
    failover(port, 2, 1, map4(4, 5, 6, 7), 5, 0, 500, 0);
  endtask

  // Lane 1 has failed; before the map without it lands, lane 3
  // loses sixteen blocks, the other lanes overrun and the port realigns on
  // its seven working lanes. The far end then sends the change again.
  task automatic failover_overrun(int port);
    int          event_index;
    int          first;
    int          affected;
    int          pause_beat;
    int          cut_first;
    int          cut_last;
    int          stop_flit;
    bit [11:0]   from;
    link_event_t drop;

    lane_expect(port, ev_failed(8'h02) | ev_overrun(8'hFD) | EV_REALIGN | EV_ALIGNED,
                width_set(tx[port].width_code));
    first = tx[port].send_new(40);
    wait_flit(port, first + 10);
    stop_lane(port, 1, event_index);
    wait_flit(port, first + 25);
    realign_point(port, event_index);
    reg_write_word(ADDR_STALL_LIMIT, 32'h0000_0040);
    lane_require_any(port, ev_failed(8'h02), "lane 1 failed");
    lane_seen[port] = '0;

    lane_expect(port, ev_failed(8'h02) | ev_overrun(8'hF5) | EV_REALIGN | EV_ALIGNED | EV_WIDTH,
                width_set(tx[port].width_code) | width_set(1));
    tx[port].send_message(1, map4(4, 5, 6, 7), 12, tx[port].next_seq + 12'd12, 0);
    void'(tx[port].send_new(30));
    wait_flit(port, tx[port].pushed - 26);

    // lane 3 misses sixteen blocks
    @(posedge rx_clk[8 * port + 3]);
    #0.1;
    pause_beat = lane_beat[8 * port + 3];
    lane_run[8 * port + 3] = 1'b0;
    stop_flit = tx[port].last_flit + 1;
    tx[port].realign_at_next_marker();
    cut_first = first_flit_from(port, pause_beat - PIPE_BLOCKS - 1) - 1;
    cut_last  = first_flit_from(port, pause_beat + 1) - 1;
    drop.kind       = LINK_DROP;
    drop.lane       = 3;
    drop.first      = cut_first;
    drop.last       = cut_last;
    drop.stop       = stop_flit;
    drop.drop_first = -1;
    drop.drop_last  = -1;
    drop.drop_stop  = UNKNOWN;
    models[port].add_event(drop);
    mark_stalled(port, pause_beat - PIPE_BLOCKS - 1);
    mark_uncertain(port, 200.0);
    repeat (16) @(posedge rx_clk[8 * port]);
    lane_run[8 * port + 3] = 1'b1;
    reg_write_word(ADDR_STALL_LIMIT, 32'd2);

    wait_sent(port);
    tx[port].send_idle(20);
    tx[port].send_marker();
    wait_sent(port);
    affected = first_flit_from(port, models[port].events[event_index].first);
    from     = flit_seq_of(port, affected);
    tx[port].send_message(1, map4(4, 5, 6, 7), 2, from, 1);
    void'(tx[port].send_new(2));
    void'(tx[port].send_replay(from, int'(tx[port].next_seq - from)));
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(80);
    lane_require_any(port, ev_overrun(8'hF5), "overrun");
    lane_require(port, EV_REALIGN | EV_ALIGNED | EV_WIDTH, "realignment on seven lanes");
    lane_expect(port, '0, width_set(1));
  endtask

  // Each lane clock in turn stops for 30 core cycles on every port while
  // idles are sent, and the watchdog must fail it. A realignment then takes
  // every lane back in.
  task automatic watchdog_lanes();
    for (int lane = 0; lane < 8; lane++) begin
      for (int port = 0; port < PORTS; port++) begin
        lane_expect(port, ev_failed(8'd1 << lane) | ev_overrun(~(8'd1 << lane)) |
                    EV_REALIGN | EV_ALIGNED, width_set(0));
        lane_run[8 * port + lane] = 1'b0;
      end
      wait_cycles(30);
      for (int port = 0; port < PORTS; port++)
        lane_run[8 * port + lane] = 1'b1;
      wait_cycles(20);
      for (int port = 0; port < PORTS; port++)
        lane_require(port, ev_failed(8'd1 << lane), $sformatf("watchdog on lane %0d", lane));
    end

    for (int port = 0; port < PORTS; port++)
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
    write_realign(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      tx[port].realign_at_next_marker();
      tx[port].send_idle(8);
      tx[port].send_marker();
      tx[port].send_idle(8);
    end
    wait_all_sent();
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_REALIGN | EV_ALIGNED, "realignment after the watchdog");
      lane_expect(port, '0, width_set(0));
    end
  endtask

  // With the watchdog off, a lane clock stops 'after' blocks past the block
  // that carried a marker, so that the marker is still in the lane's input
  // register (0) or write stage (1). The other lanes overrun and search for
  // the next marker. The clock returns just before the rise that samples
  // that marker, so the two words held since the stop are written right
  // ahead of it. The port must align on the new marker without a skew
  // error, which it can do only if the old marker is masked and the new one
  // is not.
  task automatic stop_after_marker(int port, int lane, int after, int interval);
    int  i;
    int  marker;
    int  stopped_beat;
    real stopped_rise;
    real restart;
    real period;

    i      = 8 * port + lane;
    period = lane_period[port];
    lane_expect(port, EV_REALIGN | EV_ALIGNED | ev_overrun(~(8'd1 << lane)), width_set(0));
    wait_sent(port);
    tx[port].marker_interval = interval;
    marker = tx[port].marker_beat;
    do
      @(posedge rx_clk[i]);
    while (tx[port].marker_beat == marker || lane_beat[i] != tx[port].marker_beat);
    repeat (after) @(posedge rx_clk[i]);
    stopped_rise = $realtime;
    stopped_beat = lane_beat[i];
    #0.1;
    lane_run[i] = 1'b0;
    tx[port].read_set[lane] = 1'b0;
    tx[port].realign_at_next_marker();

    // The next marker is queued at least half a lane period before any lane
    // samples it, so poll finely and restart ahead of that rise.
    marker = tx[port].marker_beat;
    while (tx[port].marker_beat == marker)
      #0.1;
    restart = stopped_rise + (tx[port].marker_beat - stopped_beat) * period - 0.2;
    if (restart < $realtime + 0.05)
      fail($sformatf("port %0d lane %0d: marker queued too late for the restart", port, lane));
    #(restart - $realtime);
    lane_run[i] = 1'b1;
    tx[port].read_set[lane] = 1'b1;
    tx[port].marker_interval = 0;

    wait_cycles(40);
    lane_require(port, EV_ALIGNED, $sformatf("alignment on the marker after lane %0d returned", lane));
    lane_expect(port, '0, width_set(0));
    gap_series(port, 3, 2);
    wait_sent(port);
    wait_cycles(30);
  endtask

  // Every lane index in turn, the four ports together. The two passes differ
  // in stop length by two lane periods, about half the four-cycle period at
  // which a stop detector that failed to saturate would fire again, so one
  // of them returns the clock inside such a pulse.
  task automatic stop_after_marker_lanes();
    for (int pass = 0; pass < 2; pass++)
      for (int lane = 0; lane < 8; lane++)
        fork
          stop_after_marker(0, lane, lane % 2, 20 + 2 * pass);
          stop_after_marker(1, lane, (lane + 1) % 2, 20 + 2 * pass);
          stop_after_marker(2, lane, lane % 2, 20 + 2 * pass);
          stop_after_marker(3, lane, (lane + 1) % 2, 20 + 2 * pass);
        join
  endtask

  // ==========================================================================
  // Watchdog count
  // ==========================================================================

  // With a limit above DEPTH - 5 the early fail is off, and a lane clock that
  // stops makes the others overrun. The count goes on while the port
  // searches for markers, fails the lane at the limit, and the port must
  // then align on the other seven lanes.
  localparam int UNALIGNED_LANE [PORTS] = '{3, 6, 1, 4};

  task automatic watchdog_unaligned();
    int lane;
    for (int port = 0; port < PORTS; port++) begin
      lane = UNALIGNED_LANE[port];
      lane_expect(port, ev_failed(8'd1 << lane) | ev_overrun(~(8'd1 << lane)) | EV_SKEW |
                  EV_REALIGN | EV_ALIGNED, width_set(0));
      tx[port].marker_interval = 16;
    end
    reg_write_word(ADDR_STALL_LIMIT, 32'd48);
    wait_cycles(20);
    for (int port = 0; port < PORTS; port++)
      lane_run[8 * port + UNALIGNED_LANE[port]] = 1'b0;
    wait_cycles(140);
    for (int port = 0; port < PORTS; port++) begin
      lane = UNALIGNED_LANE[port];
      lane_require(port, ev_failed(8'd1 << lane) | EV_ALIGNED,
                   $sformatf("alignment after lane %0d failed while unaligned", lane));
    end

    for (int port = 0; port < PORTS; port++) begin
      lane_run[8 * port + UNALIGNED_LANE[port]] = 1'b1;
      tx[port].marker_interval = 0;
    end
    wait_all_sent();
    for (int port = 0; port < PORTS; port++)
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
    write_realign(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      tx[port].realign_at_next_marker();
      tx[port].send_idle(8);
      tx[port].send_marker();
      tx[port].send_idle(8);
    end
    wait_all_sent();
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_REALIGN | EV_ALIGNED, "realignment after the unaligned watchdog");
      lane_expect(port, '0, width_set(0));
    end
  endtask

  // Every lane clock of every port stops for a whole number of lane periods,
  // so each lane drops the same number of blocks. No lane moves in that time,
  // so the watchdog counts nothing and must fail no lane, and the port stays
  // aligned.
  task automatic watchdog_all_stopped();
    real start;
    reg_write_word(ADDR_STALL_LIMIT, 32'd12);
    for (int port = 0; port < PORTS; port++)
      tx[port].send_idle(120);
    wait_cycles(20);
    @(posedge rx_clk[0]);
    #0.05;
    start = $realtime;
    foreach (lane_run[i])
      lane_run[i] = 1'b0;
    #(start + 64 * lane_period[0] - $realtime);
    foreach (lane_run[i])
      lane_run[i] = 1'b1;
    wait_all_sent();
    for (int port = 0; port < PORTS; port++)
      gap_series(port, 3, 2);
    wait_all_sent();
    wait_cycles(40);
  endtask

  task automatic test_failover();
    startup();

    // markers taken before a lane clock stopped, with the watchdog off
    reg_write_word(ADDR_STALL_LIMIT, 32'd0);
    stop_after_marker_lanes();
    drain();
    for (int port = 0; port < PORTS; port++) begin
      check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
      check_counters(port, 8'h04);
    end

    // watchdog count while unaligned and with every lane stopped
    watchdog_unaligned();
    watchdog_all_stopped();
    drain();
    for (int port = 0; port < PORTS; port++) begin
      check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
      check_counters(port, 8'h04);
    end

    // A running lane never leaves two core cycles without a write, so a limit
    // of two fails only a stopped lane, and fails it before the others fill.
    reg_write_word(ADDR_STALL_LIMIT, 32'd2);
    for (int port = 0; port < PORTS; port++)
      tx[port].marker_interval = 0;
    watchdog_lanes();
    fork
      failover(0, 5, 1, map4(0, 1, 2, 3), 2, 1, 0, 1);
      failover_x2(1);
      failover_x4(2);
      failover(3, 0, 1, map4(4, 5, 6, 7), 3, 1, 0, 0);
    join
    drain();
    check_status(0, 1, 1, 8'hFF, 8'h00, map4(0, 1, 2, 3));
    check_status(1, 1, 2, 8'hFF, 8'h02, map2(2, 3));
    check_status(2, 1, 1, 8'hFF, 8'h04, map4(4, 5, 6, 7));
    check_status(3, 1, 1, 8'hFF, 8'h01, map4(4, 5, 6, 7));
    for (int port = 0; port < PORTS; port++)
      check_counters(port);

    // overrun during a pending change, on port 0 now at x4 on lanes 0 to 3
    failover_overrun(0);
    drain();
    check_status(0, 1, 1, 8'hFF, 8'h02, map4(4, 5, 6, 7));
    check_counters(0);

    lead_stop();
    drain();
    check_status(0, 1, 1, 8'hFF, 8'h01, map4(4, 5, 6, 7));
    check_status(1, 1, 2, 8'hFF, 8'h01, map2(2, 3));
    check_status(2, 1, 1, 8'hFF, 8'h01, map4(4, 5, 6, 7));
    check_status(3, 1, 1, 8'hFF, 8'h02, map4(4, 5, 6, 7));
    for (int port = 0; port < PORTS; port++)
      check_counters(port);

    spare_lead_stops();
    drain();
    for (int port = 0; port < PORTS; port++) begin
      check_status(port, 1, tx[port].width_code, 8'hFF, 8'h00, tx[port].map);
      check_counters(port);
    end
  endtask

  // The lanes stopped by the failover cases run again, and on every port the
  // lane at the latest phase leads the others by four to seven blocks. At
  // the reset STALL_LIMIT a spare lane then stops, and the watchdog must
  // fail it before any other lane overruns.
  localparam int STOPPED_LANE [PORTS] = '{1, 1, 2, 0};
  localparam int SPARE_LANE   [PORTS] = '{0, 0, 0, 1};

  task automatic lead_stop();
    int event_index [PORTS];

    wait_all_sent();
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++)
      start_lane(port, STOPPED_LANE[port]);
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++) begin
      set_skew(port, late_lane(port), 4 + port, 1);
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(tx[port].width_code));
    end
    write_realign(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      tx[port].realign_at_next_marker();
      tx[port].send_idle(20);
      tx[port].send_marker();
      void'(tx[port].send_new(10));
      void'(tx[port].send_gap(1));
    end
    wait_all_sent();
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_REALIGN | EV_ALIGNED, "realignment with a lane ahead");
      foreach (models[port].events[e])
        if (models[port].events[e].lane == STOPPED_LANE[port] && models[port].events[e].stop == FAR)
          models[port].events[e].stop = tx[port].marker_beat;
      tx[port].read_set[STOPPED_LANE[port]] = 1'b1;
      tx[port].epoch++;
    end

    reg_write_word(ADDR_STALL_LIMIT, STALL_RESET);
    fork
      lead_stop_port(0, event_index[0]);
      lead_stop_port(1, event_index[1]);
      lead_stop_port(2, event_index[2]);
      lead_stop_port(3, event_index[3]);
    join
  endtask

  task automatic lead_stop_port(int port, output int event_index);
    int lane;
    int first;
    lane = SPARE_LANE[port];
    lane_expect(port, ev_failed(8'd1 << lane), width_set(tx[port].width_code));
    first = tx[port].send_new(30);
    wait_flit(port, first + random_range(6, 12));
    stop_lane(port, lane, event_index);
    wait_flit(port, first + 24);
    realign_point(port, event_index);
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, ev_failed(8'd1 << lane), "spare lane stopped beside a lane ahead");
    lane_expect(port, '0, width_set(tx[port].width_code));
  endtask

  // The spare lane of every port leads the others by five or six blocks and
  // stops eight times at a STALL_LIMIT above DEPTH - 5. The lead is read out
  // while the watchdog counts, so the lane is failed within a cycle or two
  // of the one in which the other lanes reach the overrun compare. No beat
  // may be read in that cycle, because the writer may already have replaced
  // the word at the head. Each stop ends with the lane running and joined at
  // a marker.
  localparam int LEAD_BLOCKS [PORTS] = '{6, 6, 6, 5};
  localparam int LEAD_LIMIT          = 14;
  localparam int LEAD_STOPS          = 8;

  task automatic spare_lead_stops();
    wait_all_sent();
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++)
      start_lane(port, SPARE_LANE[port]);
    wait_cycles(40);
    for (int port = 0; port < PORTS; port++) begin
      set_skew(port, SPARE_LANE[port], LEAD_BLOCKS[port], 1);
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(tx[port].width_code));
    end
    write_realign(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      tx[port].realign_at_next_marker();
      tx[port].send_idle(20);
      tx[port].send_marker();
      void'(tx[port].send_new(10));
      void'(tx[port].send_gap(1));
    end
    wait_all_sent();
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_REALIGN | EV_ALIGNED, "realignment with the spare lane ahead");
      foreach (models[port].events[e])
        if (models[port].events[e].lane == SPARE_LANE[port] && models[port].events[e].stop == FAR)
          models[port].events[e].stop = tx[port].marker_beat;
      tx[port].read_set[SPARE_LANE[port]] = 1'b1;
      tx[port].epoch++;
    end

    reg_write_word(ADDR_STALL_LIMIT, 32'(LEAD_LIMIT));
    for (int stop = 0; stop < LEAD_STOPS; stop++) begin
      fork
        spare_lead_stop(0);
        spare_lead_stop(1);
        spare_lead_stop(2);
        spare_lead_stop(3);
      join

      // After an overrun the records do not show where the port cut the
      // flits, so NEW_FLITS is read to settle the model before the next
      // stop multiplies its choices.
      for (int port = 0; port < PORTS; port++)
        check_counters(port, 8'd1 << CNT_NEW);
    end
    reg_write_word(ADDR_STALL_LIMIT, STALL_RESET);
  endtask

  task automatic spare_lead_stop(int port);
    int lane;
    int first;
    int event_index;
    lane = SPARE_LANE[port];
    lane_expect(port, ev_failed(8'd1 << lane) | ev_overrun(~(8'd1 << lane)) | EV_REALIGN |
                EV_ALIGNED, width_set(tx[port].width_code));
    first = tx[port].send_new(30);
    wait_flit(port, first + random_range(6, 12));
    stop_lane(port, lane, event_index);
    wait_flit(port, first + 24);
    realign_point(port, event_index);
    void'(tx[port].send_new(10));
    wait_sent(port);
    wait_cycles(60);
    lane_require_any(port, ev_failed(8'd1 << lane), "spare lane stopped ahead of the others");

    // The gap record is matched while later flits are still due, which
    // lets the model merge the choices of this stop.
    start_lane(port, lane);
    rejoin_lane(port, lane, event_index);
    void'(tx[port].send_gap(1));
    void'(tx[port].send_new(10));
    wait_sent(port);
    wait_cycles(60);
    lane_seen[port] = '0;
    lane_expect(port, '0, width_set(tx[port].width_code));
  endtask

  // ==========================================================================
  // Test: lane resets
  // ==========================================================================

  // A lane reset alone in mid-traffic, asserted at a chosen phase of the lane
  // clock. Its words read zero from somewhere in the buffer up to the marker
  // at which it joins again; the far end then replays from the first flit
  // that may have been hit.
  task automatic lane_reset_case(int port, int lane, int cycles, real phase);
    int          i;
    int          first;
    int          affected;
    int          event_index;
    bit [11:0]   from;
    link_event_t e;
    bit          active;

    i      = 8 * port + lane;
    active = map_lanes(tx[port].map, tx[port].width_code)[lane];
    lane_expect(port, ev_lock(8'd1 << lane) | ev_failed(8'd1 << lane) | EV_ALIGNED |
                ev_overrun(~(8'd1 << lane)) | EV_REALIGN, width_set(tx[port].width_code));
    first = tx[port].send_new(50);
    wait_flit(port, first + random_range(5, 20));

    @(posedge rx_clk[i]);
    #(phase);
    rx_rst_n[i] = 1'b0;
    e.kind       = LINK_ZERO;
    e.lane       = lane;
    e.first      = lane_beat[i] - PIPE_BLOCKS - DEPTH - 1;
    e.last       = lane_beat[i] + 1;
    e.stop       = FAR;
    e.drop_first = first_flit_from(port, e.first) - 1;
    e.drop_last  = first_flit_from(port, e.last) - 1;
    e.drop_stop  = UNKNOWN;

    // a spare lane carries no words and never realigns the port
    if (!active) begin
      e.first      = e.last;
      e.drop_first = -1;
      e.drop_last  = -1;
    end
    models[port].add_event(e);
    event_index = models[port].events.size() - 1;
    tx[port].read_set[lane] = 1'b0;
    tx[port].epoch++;
    mark_stalled(port, e.first);
    mark_uncertain(port, 80.0);
    repeat (cycles) @(negedge rx_clk[i]);
    rx_rst_n[i] = 1'b1;

    // lock needs 16 blocks, then the lane joins at the next marker
    tx[port].send_idle(24);
    rejoin_lane(port, lane, event_index);
    affected = first_flit_from(port, e.first);
    from     = flit_seq_of(port, affected);
    if (active)
      void'(tx[port].send_replay(from, int'(tx[port].next_seq - from)));
    void'(tx[port].send_new(10));
    void'(tx[port].send_gap(1));
    wait_sent(port);
    wait_cycles(80);
    lane_require_any(port, ev_lock(8'd1 << lane) | ev_failed(8'd1 << lane), "lane reset");
    lane_seen[port] = '0;
    lane_expect(port, '0, width_set(tx[port].width_code));
  endtask

  // On every port one lane trails the other lanes by 'blocks' + 'step' *
  // port blocks and has the latest clock phase, so its marker always reaches
  // the core after those of the read set. After a lane reset it must still
  // join at the next marker.
  function automatic int late_lane(int port);
    return (15 - 3 * port) % 8;
  endfunction

  task automatic late_join(int blocks, int step);
    wait_all_sent();
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++) begin
      set_skew(port, late_lane(port), blocks + step * port, 0);
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(tx[port].width_code));
    end

    write_realign(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      tx[port].realign_at_next_marker();
      tx[port].send_idle(20);
      tx[port].send_marker();
      void'(tx[port].send_new(10));
    end
    wait_all_sent();
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_REALIGN | EV_ALIGNED, "realignment with a late lane");
      lane_expect(port, '0, width_set(tx[port].width_code));
    end
    fork
      lane_reset_case(0, late_lane(0), 4, 0.5);
      lane_reset_case(1, late_lane(1), 4, 0.5);
      lane_reset_case(2, late_lane(2), 4, 0.5);
      lane_reset_case(3, late_lane(3), 4, 0.5);
    join
  endtask

  // ==========================================================================
  // Leading lane
  // ==========================================================================

  // A lane that leads the read set can lose its own marker to a lane reset
  // while the read set has still to read its copy. It must join at the read
  // set's next marker beat all the same. Port 0 carries idles and markers,
  // with its eight lanes at one phase, and each reset is followed by four
  // flits once the lane is back, which fail their CRC after a join that is
  // out of step.
  localparam int LEAD_PORT   = 0;
  localparam int LEAD_LANE   = 2;
  localparam int LEAD_POINTS = 14;
  localparam int LEAD_CYCLES = 2500;

  bit lead_spacing_on = 0;

  task automatic random_marker_spacing(int port);
    int last;
    while (lead_spacing_on) begin
      last = tx[port].marker_beat;
      while (lead_spacing_on && tx[port].marker_beat == last)
        @(posedge core_clk);
      tx[port].marker_interval = random_range(40, 120);
    end
  endtask

  // lane 'lane' moved 'ahead' blocks ahead of the others, then a realignment
  task automatic lead_skew(int port, int lane, int ahead);
    wait_sent(port);
    wait_cycles(10);
    set_skew(port, lane, ahead, 1);

    // A lane moved while the port is aligned can leave the last lane to
    // find its marker with three words at a realignment that keeps the
    // pointers, and a skew of DEPTH - 5 words is then reported (review row
    // D1). The port realigns from emptied buffers after it.
    lane_expect(port, EV_REALIGN | EV_ALIGNED | EV_SKEW, width_set(0));
    write_realign(4'b0001 << port);
    tx[port].realign_at_next_marker();
    wait_cycles(300);
    lane_require(port, EV_REALIGN | EV_ALIGNED, $sformatf("realignment with lane %0d %0d blocks ahead",
                                                          lane, ahead));
    check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    lane_expect(port, ev_lock(8'd1 << lane), width_set(0));
  endtask

  // A lane reset of four lane cycles, 'offset' blocks after the lane
  // samples a marker. STATUS is read until the lane is back in the read set.
  task automatic lead_reset(int port, int lane, int ahead, int offset);
    int        i;
    int        marker;
    longint    start;
    bit [31:0] status;
    bit        back;
    string     what;

    i      = 8 * port + lane;
    what   = $sformatf("port %0d lane %0d %0d blocks ahead, reset %0d blocks after a marker",
                       port, lane, ahead, offset);
    marker = tx[port].marker_seen[lane];
    while (tx[port].marker_seen[lane] == marker)
      @(posedge rx_clk[i]);
    repeat (offset) @(posedge rx_clk[i]);
    #0.2;
    rx_rst_n[i] = 1'b0;
    start = core_cycle;
    tx[port].read_set[lane] = 1'b0;
    repeat (4) @(negedge rx_clk[i]);
    rx_rst_n[i] = 1'b1;
    wait_cycles(4);

    back = 0;
    while (!back && core_cycle - start < LEAD_CYCLES) begin
      reg_read(port_addr(port, OFFSET_STATUS), status);
      back = !status[16 + lane];
    end
    if (verbose)
      $display("%0.3f %s: back %0d after %0d core cycles", $realtime, what, back, core_cycle - start);
    wait_cycles(20);
    lane_require(port, ev_lock(8'd1 << lane), $sformatf("lock lost, %s", what));

    // A lane that never joins is brought back by a realignment, so that
    // the next point starts from a full read set. The read set may be held
    // near the skew limit by then, so a skew error is allowed on the way.
    if (!back) begin
      fail($sformatf("%s: not back in the read set after %0d core cycles", what, LEAD_CYCLES));
      lane_expect(port, ev_lock(8'd1 << lane) | EV_REALIGN | EV_ALIGNED | EV_SKEW, width_set(0));
      write_realign(4'b0001 << port);
      tx[port].realign_at_next_marker();
      wait_cycles(300);
      lane_require(port, EV_REALIGN | EV_ALIGNED, $sformatf("realignment, %s", what));
      lane_expect(port, ev_lock(8'd1 << lane), width_set(0));
    end

    // The join may have held the read set, and the backlog drains while the
    // flits pass, so their stamps are held to the window alone.
    tx[port].read_set[lane] = 1'b1;
    tx[port].epoch++;
    mark_uncertain(port, 40.0);
    void'(tx[port].send_new(4));
    wait_sent(port);
    wait_cycles(40);
  endtask

  task automatic lead_points(int port, int lane, int ahead);
    lead_skew(port, lane, ahead);
    for (int point = 0; point < LEAD_POINTS; point++)
      lead_reset(port, lane, ahead, point * (tx[port].marker_interval + 1) / LEAD_POINTS);
  endtask

  task automatic leading_lane_rejoin();
    int  port;
    int  lane;
    real latest;

    port = LEAD_PORT;
    lane = LEAD_LANE;
    wait_all_sent();

    // one phase on every lane of the port
    latest = 0.0;
    for (int l = 0; l < 8; l++)
      if (lane_phase[8 * port + l] > latest)
        latest = lane_phase[8 * port + l];
    for (int l = 0; l < 8; l++)
      slip_lane(port, l, latest - lane_phase[8 * port + l]);

    // markers 41 blocks apart, lane 4 and then DEPTH - 5 blocks ahead
    tx[port].marker_interval = 40;
    lead_points(port, lane, 4);
    lead_points(port, lane, DEPTH - 5);

    // markers 41 to 121 blocks apart
    lead_spacing_on = 1;
    fork
      random_marker_spacing(port);
    join_none
    for (int point = 0; point < LEAD_POINTS; point++)
      lead_reset(port, lane, DEPTH - 5, random_range(0, tx[port].marker_interval));
    lead_spacing_on = 0;
    wait_cycles(200);
    tx[port].marker_interval = 0;

    drain();
    lane_expect(port, '0, width_set(0));
    check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    check_counters(port, 8'h5F);
  endtask

  // ==========================================================================
  // Trailing lane
  // ==========================================================================

  // A lane that trails the read set by DEPTH - 7 to DEPTH - 5 words, inside
  // the deskew range, must rejoin after a lane reset at the first or the
  // next marker after it regains lock, wherever the reset falls in the
  // marker interval. Port 3 carries idles and markers 17 (2 x DEPTH - 7),
  // 24 and 40 blocks apart, with its eight lanes at one phase, and each
  // reset is followed by four flits once the lane is back. The points of
  // the three skews interleave, so that together they cover each interval
  // in steps of a twelfth.
  localparam int TRAIL_PORT   = 3;
  localparam int TRAIL_LANE   = 5;
  localparam int TRAIL_POINTS = 4;

  // lane 'lane' moved 'behind' blocks behind the others, then a realignment
  task automatic trail_skew(int port, int lane, int behind);
    bit [37:0] allow;
    wait_sent(port);
    wait_cycles(10);

    // Other lanes that move while the port is aligned change the skew in
    // the read set, and the port may report it before the realignment.
    // Only the first move, which brings them to one delay, does that.
    allow = EV_REALIGN | EV_ALIGNED;
    for (int l = 0; l < 8; l++)
      if (l != lane && tx[port].lane_delay[l] != tx[port].lane_delay[(lane + 1) % 8])
        allow |= EV_SKEW;
    set_skew(port, lane, behind, 0);
    lane_expect(port, allow, width_set(0));
    write_realign(4'b0001 << port);
    tx[port].realign_at_next_marker();
    wait_cycles(150);
    lane_require(port, EV_REALIGN | EV_ALIGNED, $sformatf("realignment with lane %0d %0d blocks behind",
                                                          lane, behind));
    reg_expect(port_addr(port, OFFSET_STATUS), {8'd0, 8'h00, 8'hFF, 5'd0, 2'd0, 1'b1},
               $sformatf("port %0d STATUS with lane %0d %0d blocks behind", port, lane, behind));
    lane_expect(port, ev_lock(8'd1 << lane), width_set(0));
  endtask

  // A lane reset of four lane cycles, 'offset' blocks after the lane
  // samples a marker. STATUS is read until the lane is back in the read
  // set. A STATUS read takes about 90 core cycles, so the limit is three
  // marker intervals for lock and the join plus two reads.
  task automatic trail_reset(int port, int lane, int behind, int offset);
    int        i;
    int        marker;
    int        limit;
    longint    start;
    bit [31:0] status;
    bit        back;
    string     what;

    i      = 8 * port + lane;
    limit  = 3 * (tx[port].marker_interval + 1) + 200;
    what   = $sformatf("port %0d lane %0d %0d blocks behind, markers %0d blocks apart, reset %0d blocks after a marker",
                       port, lane, behind, tx[port].marker_interval + 1, offset);
    marker = tx[port].marker_seen[lane];
    while (tx[port].marker_seen[lane] == marker)
      @(posedge rx_clk[i]);
    repeat (offset) @(posedge rx_clk[i]);
    #0.2;
    rx_rst_n[i] = 1'b0;
    start = core_cycle;
    tx[port].read_set[lane] = 1'b0;
    repeat (4) @(negedge rx_clk[i]);
    rx_rst_n[i] = 1'b1;

    // the first read two marker intervals after the release, to save one
    wait_cycles(2 * (tx[port].marker_interval + 1));

    back = 0;
    while (!back && core_cycle - start < limit) begin
      reg_read(port_addr(port, OFFSET_STATUS), status);
      back = !status[16 + lane];
    end
    if (verbose)
      $display("%0.3f %s: back %0d after %0d core cycles", $realtime, what, back, core_cycle - start);
    lane_require(port, ev_lock(8'd1 << lane), $sformatf("lock lost, %s", what));

    // A lane that stays out is brought back by a realignment, so that the
    // next point starts from a full read set.
    if (!back) begin
      fail($sformatf("%s: not back in the read set in a STATUS read sent within %0d core cycles",
                     what, limit));
      lane_expect(port, ev_lock(8'd1 << lane) | EV_REALIGN | EV_ALIGNED | EV_SKEW, width_set(0));
      write_realign(4'b0001 << port);
      tx[port].realign_at_next_marker();
      wait_cycles(300);
      lane_require(port, EV_REALIGN | EV_ALIGNED, $sformatf("realignment, %s", what));
      lane_expect(port, ev_lock(8'd1 << lane), width_set(0));
    end

    tx[port].read_set[lane] = 1'b1;
    tx[port].epoch++;
    mark_uncertain(port, 40.0);
    void'(tx[port].send_new(4));
    wait_sent(port);
    wait_cycles(40);
  endtask

  task automatic trailing_lane_rejoin();
    int  port;
    int  lane;
    int  spacing [3];
    int  shift;
    real latest;

    port    = TRAIL_PORT;
    lane    = TRAIL_LANE;
    spacing = '{17, 24, 40};
    wait_all_sent();

    // one phase on every lane of the port
    latest = 0.0;
    for (int l = 0; l < 8; l++)
      if (lane_phase[8 * port + l] > latest)
        latest = lane_phase[8 * port + l];
    for (int l = 0; l < 8; l++)
      slip_lane(port, l, latest - lane_phase[8 * port + l]);

    // lane DEPTH - 7, DEPTH - 6 and DEPTH - 5 blocks behind
    tx[port].marker_interval = spacing[0] - 1;
    for (int behind = DEPTH - 7; behind <= DEPTH - 5; behind++) begin
      shift = behind - (DEPTH - 7);
      trail_skew(port, lane, behind);
      foreach (spacing[k]) begin
        tx[port].marker_interval = spacing[k] - 1;
        for (int point = 0; point < TRAIL_POINTS; point++)
          trail_reset(port, lane, behind, (3 * point + shift) * spacing[k] / (3 * TRAIL_POINTS));
      end
      tx[port].marker_interval = spacing[0] - 1;
    end
    wait_cycles(50);
    tx[port].marker_interval = 0;

    drain();
    lane_expect(port, '0, width_set(0));
    check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    check_counters(port, 8'h5F);
  endtask

  task automatic test_reset_lane();
    startup();
    reg_write_word(ADDR_STALL_LIMIT, 32'd2);
    for (int port = 0; port < PORTS; port++)
      tx[port].marker_interval = 0;

    // port 1 runs at x4 on lanes 0 to 3, so lanes 4 to 7 are spares
    lane_expect(1, EV_WIDTH, 4'b0011);
    tx[1].send_message(1, map4(0, 1, 2, 3), 0, tx[1].next_seq, 1);
    void'(tx[1].send_new(10));
    wait_sent(1);
    wait_cycles(60);
    lane_require(1, EV_WIDTH, "x8 to x4");
    lane_expect(1, '0, width_set(1));

    // eight phases of the lane clock, minimum length first
    fork
      for (int k = 0; k < 4; k++)
        lane_reset_case(0, random_range(0, 7), k == 0 ? 4 : random_range(4, 9),
                        k * lane_period[0] / 8.0);
      for (int k = 0; k < 4; k++)
        lane_reset_case(2, random_range(0, 7), k == 0 ? 4 : random_range(4, 9),
                        (k + 4) * lane_period[2] / 8.0);
      for (int k = 0; k < 3; k++)
        lane_reset_case(1, 4 + random_range(0, 3), 4, 0.3);
    join
    late_join(1, 0);
    drain();

    // seven invalid headers never cost lock; sixteen in a row always do
    tx[1].bad_header[5] = 7;
    void'(tx[1].send_new(60));
    wait_sent(1);
    lane_expect(1, ev_lock(8'h40) | ev_failed(8'h40) | EV_ALIGNED, width_set(1));
    tx[1].bad_header[6] = 16;
    void'(tx[1].send_new(20));
    wait_sent(1);
    wait_cycles(40);
    // locked again after sixteen good headers, but out of the read set until a marker
    reg_expect(port_addr(1, OFFSET_STATUS), {8'd0, 8'h40, 8'hFF, 5'd0, 2'd1, 1'b1},
               "port 1 STATUS after lost lock");
    lane_require(1, ev_lock(8'h40), "lock lost on invalid headers");
    tx[1].send_idle(20);
    tx[1].send_marker();
    void'(tx[1].send_new(10));
    void'(tx[1].send_gap(1));
    drain();
    lane_expect(1, '0, width_set(1));
    check_status(0, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    check_status(1, 1, 1, 8'hFF, 8'h00, map4(0, 1, 2, 3));
    check_status(2, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    for (int port = 0; port < PORTS; port++)
      check_counters(port, 8'h5F);

    // Block lock on every lane, with every port back at x8. The watchdog
    // limit of 64 cycles is far above the few cycles that lost lock takes to
    // remove a lane, so no lane is failed.
    lane_expect(1, EV_WIDTH, 4'b0011);
    tx[1].send_message(0, MAP_IDENTITY, 0, tx[1].next_seq, 1);
    void'(tx[1].send_new(4));
    wait_sent(1);
    wait_cycles(60);
    lane_require(1, EV_WIDTH, "x4 to x8");
    lane_expect(1, '0, width_set(0));
    reg_write_word(ADDR_STALL_LIMIT, 32'h0000_0040);
    lock_windows(8'h0F);
    lock_reset(8'hF0);
    lock_windows(8'hF0);
    lock_reset(8'h0F);
    for (int port = 0; port < PORTS; port++) begin
      check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
      check_counters(port, 8'h5F);
    end

    // late lanes three to six blocks behind, inside the deskew range
    late_join(3, 1);
    drain();
    for (int port = 0; port < PORTS; port++) begin
      check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
      check_counters(port, 8'h5F);
    end

    // a leading lane that loses its marker in a lane reset
    leading_lane_rejoin();

    // a trailing lane that rejoins after a lane reset
    trailing_lane_rejoin();
  endtask

  // ==========================================================================
  // Block lock
  // ==========================================================================

  task automatic expect_locked(bit [7:0] locked, string what);
    for (int port = 0; port < PORTS; port++)
      reg_expect(port_addr(port, OFFSET_STATUS), {8'd0, ~locked, locked, 5'd0, 2'd0, 1'b1},
                 $sformatf("port %0d STATUS %s", port, what));
  endtask

  task automatic wait_header_period(int period);
    while (tx[0].header_period != period)
      @(posedge core_clk);
  endtask

  // The lanes have gained lock again. A lane joins only if its marker is
  // there when the read set reads its own, which the lane's skew can defeat,
  // so a realignment takes all eight lanes in at the next marker. New flits
  // on all eight lanes must then arrive intact.
  task automatic lanes_back(bit [7:0] lanes, string what);
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, ev_lock(lanes), what);
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
    end
    write_realign(4'b1111);
    for (int port = 0; port < PORTS; port++) begin
      tx[port].realign_at_next_marker();
      tx[port].send_idle(8);
      tx[port].send_marker();
      tx[port].send_idle(8);
      gap_series(port, 4, 2);
    end
    drain();
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_REALIGN | EV_ALIGNED, $sformatf("realignment after %s", what));
      lane_expect(port, '0, width_set(0));
    end
  endtask

  // Invalid headers on idle blocks of 'lanes' on every port. One in ten
  // never costs lock, as a 64-block window holds at most seven of them. One
  // in eight loses lock within two windows, and one in sixteen never lets it
  // return. Sixteen valid headers then bring lock back before the
  // realignment that follows.
  task automatic lock_windows(bit [7:0] lanes);
    for (int port = 0; port < PORTS; port++) begin
      lane_expect(port, '0, width_set(0));
      tx[port].send_bad_headers(lanes, 10, 320);
    end
    wait_all_sent();
    wait_cycles(20);

    for (int port = 0; port < PORTS; port++) begin
      lane_expect(port, ev_lock(lanes), width_set(0));
      tx[port].send_bad_headers(lanes, 8, 256);
      tx[port].send_bad_headers(lanes, 16, 481);
      tx[port].send_idle(31);
    end
    wait_header_period(16);
    wait_cycles(40);
    expect_locked(~lanes, "at one invalid header in sixteen");
    wait_all_sent();
    lanes_back(lanes, "one invalid header in eight");
  endtask

  // A lane reset on 'lanes' of every port, with one invalid header in
  // sixteen on those lanes: lock is lost at once and does not return after
  // the reset, because it needs sixteen valid headers in a row.
  task automatic lock_reset(bit [7:0] lanes);
    for (int port = 0; port < PORTS; port++) begin
      lane_expect(port, ev_lock(lanes), width_set(0));
      tx[port].send_bad_headers(lanes, 16, 1201);
      tx[port].send_idle(40);
    end
    wait_header_period(16);
    for (int i = 0; i < LANES; i++)
      if (lanes[i % 8])
        rx_rst_n[i] = 1'b0;
    wait_cycles(40);
    expect_locked(~lanes, "in lane reset");
    for (int i = 0; i < LANES; i++)
      if (lanes[i % 8])
        rx_rst_n[i] = 1'b1;
    wait_cycles(40);
    expect_locked(~lanes, "after lane reset at one invalid header in sixteen");
    wait_all_sent();
    lanes_back(lanes, "a long lane reset");
  endtask

  // ==========================================================================
  // Test: core and register resets
  // ==========================================================================

  task automatic test_reset_core();
    bit [31:0] value;
    int        stopped;

    startup();
    for (int port = 0; port < PORTS; port++)
      tx[port].marker_interval = 0;
    reg_write_word(ADDR_STALL_LIMIT, 32'h0000_0021);
    reg_write_word(ADDR_CONTROL, 32'h0000_000F);

    // Core reset alone in mid-traffic, at its minimum length, with one lane
    // clock stopped through it; a request in the first cycle after
    for (int port = 0; port < PORTS; port++) begin
      lane_expect(port, EV_REALIGN | EV_ALIGNED | ev_failed(8'h10) | ev_lock(8'h10) |
                  ev_overrun(8'hEF), width_set(0));
      gap_series(port, 20, 4);
    end
    wait_flit(0, 40);
    lane_run[8 * 3 + 4] = 1'b0;
    tx[3].read_set[4]   = 1'b0;
    wait_cycles(3);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(16);
    core_restart();
    @(negedge reg_clk);
    reg_send(0, ADDR_STALL_LIMIT, 32'd0);
    reg_wait(0, ADDR_STALL_LIMIT, value);
    if (value !== STALL_RESET)
      fail($sformatf("STALL_LIMIT read %08h in the first cycle after core reset", value));
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after core reset");
    reg_expect(ADDR_TIME_HI, 32'd0, "TIME_HI after core reset");
    for (int port = 0; port < PORTS; port++) begin
      tx[port].send_idle(30);
      tx[port].send_marker();
      tx[port].send_idle(100);
      tx[port].send_marker();
      tx[port].send_idle(10);
    end
    wait_all_sent();
    start_lane(3, 4);
    tx[3].send_idle(30);
    tx[3].send_marker();
    tx[3].read_set[4] = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      void'(tx[port].send_new(20));
      void'(tx[port].send_gap(1));
      void'(tx[port].send_replay(tx[port].next_seq - 12'd60, 4));
    end
    drain();
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_ALIGNED, "alignment after core reset");
      lane_expect(port, '0, width_set(0));
      check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
      check_counters(port, port == 0 ? ALL_COUNTERS : 8'h0B);
    end
    check_time_registers();

    // Core reset in each register cycle of a read in flight
    for (int port = 0; port < PORTS; port++)
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
    for (int k = 0; k < 12; k++) begin
      reg_send(0, ADDR_ID, 32'd0);
      repeat (k) @(negedge reg_clk);
      #(random_range(0, 9));
      @(negedge core_clk);
      core_rst_n = 1'b0;
      wait_cycles(16);
      core_restart();
      reg_wait(0, ADDR_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID read %08h with a core reset %0d cycles into the access", value, k));
    end
    for (int port = 0; port < PORTS; port++) begin
      tx[port].send_idle(30);
      tx[port].send_marker();
      gap_series(port, 3, 2);
    end
    drain();

    // Register reset alone, traffic going on. Requests in the two cycles of
    // the reset synchronizer must be ignored; the first cycle that the port
    // accepts must work.
    for (int port = 0; port < PORTS; port++)
      gap_series(port, 20, 2);
    wait_flit(0, tx[0].last_flit + 8);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (2) @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = ADDR_STALL_LIMIT;
    reg_wdata = 32'h0000_0055;
    @(negedge reg_clk);
    reg_req   = 1'b0;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_req   = 1'b1;
    reg_write = 1'b1;
    reg_addr  = ADDR_STALL_LIMIT;
    reg_wdata = 32'h0000_0066;
    repeat (2) @(negedge reg_clk);
    reg_send_now(0, ADDR_ID, 32'd0);
    reg_wait(0, ADDR_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("ID read %08h in the first accepted cycle after register reset", value));
    drain();
    reg_expect(ADDR_STALL_LIMIT, STALL_RESET, "STALL_LIMIT after a write during register reset");

    // Register reset in each cycle of a write in flight: the write may or
    // may not take effect, and the next access works
    for (int k = 0; k < 11; k++) begin
      bit [31:0] previous;
      previous = k == 0 ? STALL_RESET : 32'(k + 31);
      reg_send(1, ADDR_STALL_LIMIT, 32'(k + 32));
      repeat (k) @(negedge reg_clk);
      @(negedge reg_clk);
      reg_rst_n    = 1'b0;
      reg_pending  = 0;
      reg_optional = 1;
      repeat (4) @(negedge reg_clk);
      reg_rst_n = 1'b1;
      repeat (12) @(negedge reg_clk);
      reg_optional = 0;
      reg_read(ADDR_STALL_LIMIT, value);
      if (value != 32'(k + 32) && value != previous)
        fail($sformatf("STALL_LIMIT read %08h after a reset %0d cycles into a write", value, k));
      if (value != 32'(k + 32))
        reg_write_word(ADDR_STALL_LIMIT, 32'(k + 32));
    end

    // Every reset together at its minimum length, from traffic with records
    for (int port = 0; port < PORTS; port++) begin
      lane_expect(port, EV_REALIGN | EV_ALIGNED | ev_lock(8'hFF) | ev_failed(8'hFF), width_set(0));
      gap_series(port, 30, 3);
      void'(tx[port].send_replay(tx[port].next_seq - 12'd20, 10));
    end
    wait_flit(3, tx[3].last_flit + 40);
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        wait_cycles(16);
      end
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      foreach (lane_reset_length[i])
        lane_reset_length[i] = 4;
    join
    core_restart();
    wait_cycles(10);
    for (int port = 0; port < PORTS; port++) begin
      tx[port].send_idle(40);
      tx[port].send_marker();
      gap_series(port, 4, 2);
    end
    drain();
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_ALIGNED, "alignment after all resets");
      lane_expect(port, '0, width_set(0));
      check_status(port, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
      check_counters(port, port == 0 ? ALL_COUNTERS : 8'h0B);
    end

    reset_transfers();
    reset_handshake();
  endtask

  // Traffic after a core reset, and the state of the port it hit.
  task automatic traffic_after_reset(int checked, string what);
    for (int port = 0; port < PORTS; port++) begin
      tx[port].send_idle(40);
      tx[port].send_marker();
      gap_series(port, 3, 2);
    end
    drain();
    for (int port = 0; port < PORTS; port++) begin
      lane_require(port, EV_ALIGNED, what);
      lane_expect(port, '0, width_set(0));
    end
    check_status(checked, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
  endtask

  // Core resets in each core cycle of a write-pointer transfer (a lane edge
  // and the two synchronizer edges after it) and in each lane cycle of a
  // read-pointer transfer, alone and then together with a lane reset of the
  // same lane, while flits arrive.
  task automatic reset_transfers();
    for (int k = 0; k < 8; k++) begin
      int  port;
      int  lane;
      int  step;
      bit  with_lane;
      port      = k % PORTS;
      lane      = 8 * port + (k + 3) % 8;
      step      = k % 4;
      with_lane = k >= 4;
      for (int p = 0; p < PORTS; p++) begin
        lane_expect(p, EV_REALIGN | EV_ALIGNED | ev_lock(8'hFF) | ev_failed(8'hFF) |
                    ev_overrun(8'hFF), width_set(0));
        gap_series(p, 8, 2);
      end
      wait_flit(port, tx[port].last_flit + 4);
      if (with_lane) begin
        @(posedge core_clk);
        repeat (step) @(posedge rx_clk[lane]);
      end else begin
        @(posedge rx_clk[lane]);
        repeat (step) @(posedge core_clk);
      end
      #(0.15 + 0.2 * step);
      core_rst_n = 1'b0;
      if (with_lane)
        lane_reset_length[lane] = 4;
      wait_cycles(16);
      core_restart();
      traffic_after_reset(port, $sformatf("alignment after a core reset %0d cycles into a pointer transfer",
                                          step));
    end
    check_counters(0, ALL_COUNTERS);
  endtask

  // Core and register resets together in each register cycle of a read.
  task automatic reset_handshake();
    bit [31:0] value;
    for (int port = 0; port < PORTS; port++)
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
    for (int k = 0; k < 12; k++) begin
      reg_send(0, ADDR_ID, 32'd0);
      repeat (k) @(negedge reg_clk);
      #(random_range(0, 9));
      reg_pending  = 0;
      reg_optional = 1;
      fork
        begin
          @(negedge core_clk);
          core_rst_n = 1'b0;
          wait_cycles(16);
        end
        begin
          @(negedge reg_clk);
          reg_rst_n = 1'b0;
          repeat (4) @(negedge reg_clk);
          reg_rst_n = 1'b1;
        end
      join
      core_restart();
      repeat (12) @(negedge reg_clk);
      reg_optional = 0;
      reg_read(ADDR_ID, value);
      if (value !== ID_VALUE)
        fail($sformatf("ID read %08h after both resets %0d cycles into a read", value, k));
    end
    traffic_after_reset(1, "alignment after core and register resets");
    check_counters(1, ALL_COUNTERS);
  endtask

  // ==========================================================================
  // Test: resets from a random start state
  // ==========================================================================

  // Power-up with the lane clocks of one port stopped. Every reset is
  // asserted, and the lane resets of that port are released before its
  // clocks start. Until then the port must show no lock and no alignment.
  // The clocks then start with idles and a marker, and the port must align
  // once, with no lock lost and no flit.
  task automatic stopped_from_power_up(int port);
    // the lane drivers set lane_run at time 0, so the stop comes a step later
    #1;
    for (int p = 0; p < PORTS; p++) begin
      lane_period[p]     = LANE_NS;
      models[p]          = new(p);
      tx[p]              = new(p, models[p]);
      fits[p]            = new();
      lane_allow[p]      = EV_REALIGN | EV_ALIGNED;
      lane_widths[p]     = width_set(0);
      lane_seen[p]       = '0;
      aligned_records[p] = 0;
      // the phases of startup, which the lane drivers keep for the whole run
      for (int lane = 0; lane < 8; lane++)
        lane_phase[8 * p + lane] = ((lane + 3 * p) % 8) * LANE_NS / 8.0;
    end
    for (int lane = 0; lane < 8; lane++)
      lane_run[8 * port + lane] = 1'b0;

    // The resets are driven high and then low, because the simulator applies
    // an asynchronous reset only on its edge and no lane clock runs here.
    core_rst_n  = 1'b1;
    reg_rst_n   = 1'b1;
    trace_ready = 1'b1;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    scan_clk    = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    foreach (rx_rst_n[i])
      rx_rst_n[i] = 1'b1;
    #1;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    foreach (rx_rst_n[i])
      rx_rst_n[i] = 1'b0;
    clocks_go = 1;
    fork
      begin
        repeat (16) @(negedge core_clk);
        foreach (rx_rst_n[i])
          rx_rst_n[i] = 1'b1;
        core_rst_n   = 1'b1;
        core_release = $realtime;
      end
      begin
        repeat (4) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    core_checking = 1;
    reg_checking  = 1;

    wait_cycles(300);
    reg_expect(port_addr(port, OFFSET_STATUS), {8'd0, 8'hFF, 8'h00, 8'h00},
               $sformatf("port %0d STATUS before its lane clocks have run", port));
    for (int lane = 0; lane < 8; lane++)
      lane_run[8 * port + lane] = 1'b1;
    tx[port].send_idle(40);
    tx[port].send_marker();
    wait_sent(port);
    wait_cycles(60);
    lane_require(port, EV_ALIGNED, "alignment once the lane clocks have started");
    if (aligned_records[port] != 1)
      fail($sformatf("port %0d: %0d aligned events after its lane clocks started", port,
                     aligned_records[port]));
    reg_expect(port_addr(port, OFFSET_STATUS), {8'd0, 8'h00, 8'hFF, 8'h01},
               $sformatf("port %0d STATUS after its lane clocks have started", port));
    drain();
  endtask


  // The run starts from random register contents, with the lane clocks of
  // port 2 stopped through the first resets. Every reset is then applied
  // together at its minimum length, and each alone in mid-traffic.
  task automatic test_reset_start();
    bit [31:0] value;
    stopped_from_power_up(2);
    startup(-1000, 1, 1.0, 1);
    reg_expect(ADDR_ID, ID_VALUE, "ID after the first reset");
    reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL after the first reset");
    reg_expect(ADDR_STALL_LIMIT, STALL_RESET, "STALL_LIMIT after the first reset");
    check_status(0, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    check_counters(0, ALL_COUNTERS);
    for (int port = 0; port < PORTS; port++) begin
      gap_series(port, 10, 3);
      void'(tx[port].send_replay(tx[port].next_seq - 12'd12, 6));
    end
    drain();
    check_counters(2, FLIT_COUNTERS);

    // core reset alone
    for (int port = 0; port < PORTS; port++) begin
      lane_expect(port, EV_REALIGN | EV_ALIGNED, width_set(0));
      gap_series(port, 20, 2);
    end
    wait_flit(1, tx[1].last_flit + 6);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(16);
    core_restart();
    traffic_after_reset(3, "alignment after a core reset from a random start");

    // register reset alone
    for (int port = 0; port < PORTS; port++)
      gap_series(port, 10, 2);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (2) @(negedge reg_clk);
    reg_read(ADDR_STALL_LIMIT, value);
    if (value !== STALL_RESET)
      fail($sformatf("STALL_LIMIT read %08h after a register reset", value));
    drain();

    // lane reset alone
    reg_write_word(ADDR_STALL_LIMIT, 32'd2);
    lane_reset_case(2, 5, 4, 0.2);
    drain();
    check_status(2, 1, 0, 8'hFF, 8'h00, MAP_IDENTITY);
    check_counters(2, FLIT_COUNTERS);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  // CRC check values of the specification
  function automatic void model_self_check();
    if (crc32_string("123456789") != 32'hFC891918)
      fail($sformatf("model CRC-32 check value %08h", crc32_string("123456789")));
    if (crc8_string("123456789") != 8'hF4)
      fail($sformatf("model CRC-8 check value %02h", crc8_string("123456789")));
  endfunction

  initial begin : main
    int seed;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_ns));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, core_clk period %0.4f ns", test_name, core_ns);

    model_self_check();
    case (test_name)
      "workload":    test_workload();
      "replay":      test_replay();
      "stamps":      test_stamps();
      "trace":       test_trace();
      "regs":        test_regs();
      "skew":        test_skew();
      "width":       test_width();
      "failover":    test_failover();
      "reset_lane":  test_reset_lane();
      "reset_core":  test_reset_core();
      "reset_start": test_reset_start();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    #(limit_ns);
    fail($sformatf("watchdog: test %s did not finish by %0.0f ns", test_name, limit_ns));
    finish_run();
  end

endmodule
