bench.patch : bench and reference-model change of the match filter ECO (release 1.3)
Generated with diff -u from the released tb/ and model/; apply with patch -p1 from
a folder that holds rtl/, tb/ and model/ (make eco-source).

--- a/model/lmon_ref_pkg.sv
+++ b/model/lmon_ref_pkg.sv
@@ -64,6 +64,22 @@
   localparam bit [23:0] MAP_IDENTITY = 24'hFAC688;
 
   // ==========================================================================
+  // CONTROL register
+  // ==========================================================================
+
+  // [3:0] port enable, [8] trace enable and, from release 1.3, [9] the
+  // replay match filter (RW, reset 0). Other bits read 0 and ignore writes.
+  localparam bit [31:0] CONTROL_RESET_VALUE = 32'h0000_010F;
+  localparam bit [31:0] CONTROL_FIELDS      = 32'h0000_030F;
+  localparam int        CONTROL_TRACE_BIT   = 8;
+  localparam int        CONTROL_FILTER_BIT  = 9;
+
+  // the value that a CONTROL read returns after a write of 'written'
+  function automatic bit [31:0] control_read(bit [31:0] written);
+    return written & CONTROL_FIELDS;
+  endfunction
+
+  // ==========================================================================
   // CRC-32 (04C11DB7, MSB first, init and final inversion)
   // ==========================================================================
 
@@ -260,6 +276,7 @@
     int        beat0;
     bit        deliver;
     bit        trace_enable;
+    bit        match_filter;
     real       lane_time [8];
     bit [7:0]  lane_seen;
     bit [7:0]  read_set;
@@ -276,6 +293,7 @@
       this.beat0        = beat0;
       this.deliver      = 1;
       this.trace_enable = 1;
+      this.match_filter = 0;
       this.lane_seen    = 8'h00;
       this.read_set     = 8'h00;
       this.exact        = 1;
@@ -396,8 +414,11 @@
       slot_valid[slot] = 1;
     endfunction
 
-    // One delivered flit, as the port received it
-    function void take(flit_t flit, int width_code, int index, bit emit);
+    // One delivered flit, as the port received it. 'emit' is the trace
+    // enable and 'filter' the match filter that the flit's record meets:
+    // with the filter on, a replay match makes no record, and every other
+    // record and every counter is as without it.
+    function void take(flit_t flit, int width_code, int index, bit emit, bit filter = 0);
       bit [11:0] seq;
       bit [11:0] distance;
       int        kind;
@@ -458,7 +479,7 @@
             for (int w = 0; w < WORDS; w++)
               mask[w] = slot_data[slot][32*w +: 32] != flit[32*w +: 32];
             if (mask == 16'd0)
-              predict(emit, CODE_MATCH, seq, {58'd0, 2'(width_code)}, index);
+              predict(emit && !filter, CODE_MATCH, seq, {58'd0, 2'(width_code)}, index);
             else begin
               count[CNT_MISMATCH]++;
               predict(emit, CODE_MISMATCH, seq, {42'd0, 2'(width_code), mask}, index);
@@ -570,7 +591,7 @@
       if (status == 2)
         return 0;
       if (status == 1)
-        h.take(data, f.width_code, f.index, f.trace_enable);
+        h.take(data, f.width_code, f.index, f.trace_enable, f.match_filter);
       h.next_flit++;
       return 1;
     endfunction
--- a/tb/lmon_tx_pkg.sv
+++ b/tb/lmon_tx_pkg.sv
@@ -82,6 +82,7 @@
     bit [7:0]      read_set;
     bit            uncertain;
     bit            trace_enable;
+    bit            match_filter;
     bit            enabled;
     int            last_flit;
     int            pushed;
@@ -110,6 +111,7 @@
       this.read_set        = 8'hFF;
       this.uncertain       = 0;
       this.trace_enable    = 1;
+      this.match_filter    = 0;
       this.enabled         = 1;
       this.last_flit       = -1;
       this.pushed          = 0;
@@ -395,6 +397,7 @@
       entry = model.add_flit(current.flit, width_code, map, beat);
       entry.deliver      = deliver && enabled;
       entry.trace_enable = trace_enable;
+      entry.match_filter = match_filter;
       entry.read_set     = read_set;
       entry.exact        = !uncertain;
       entry.epoch        = epoch;
--- a/tb/lmon_tb.sv
+++ b/tb/lmon_tb.sv
@@ -439,6 +439,10 @@
   // ==========================================================================
 
   record_t      actual [PORTS][$];
+  longint       arrival [PORTS][$];
+  bit           arrival_log [PORTS];
+  longint       arrival_got [PORTS][int];
+  int           loss_records [PORTS];
   bit           trace_hold     = 0;
   logic [127:0] trace_last     = '0;
   int           trace_order [$];
@@ -465,10 +469,13 @@
           record_detail(r)[15:0] == 16'd0)
         fail($sformatf("malformed loss record %s", record_text(r)));
       lost_records[port] += int'(record_detail(r)[15:0]);
+      loss_records[port]++;
       actual[port].push_back(r);
-    end else if (code >= CODE_MATCH && code <= CODE_CRC)
+      arrival[port].push_back(core_cycle);
+    end else if (code >= CODE_MATCH && code <= CODE_CRC) begin
       actual[port].push_back(r);
-    else
+      arrival[port].push_back(core_cycle);
+    end else
       fail($sformatf("unknown record %s", record_text(r)));
   endfunction
 
@@ -577,9 +584,12 @@
           else begin
             flit_records[port]++;
             check_stamp(port, r, p);
+            if (arrival_log[port])
+              arrival_got[port][p.flit_index] = arrival[port][0];
           end
         end
         void'(actual[port].pop_front());
+        void'(arrival[port].pop_front());
       end
       models[port].final_mode = 0;
     end
@@ -762,8 +772,10 @@
     end
     if (which[CNT_LANE])
       lane_records[port] = 0;
-    if (which[CNT_LOST])
+    if (which[CNT_LOST]) begin
       lost_records[port] = 0;
+      loss_records[port] = 0;
+    end
   endtask
 
   task automatic check_status(int port, bit aligned, int width_code, bit [7:0] locked,
@@ -869,6 +881,8 @@
       lane_seen[port]   = '0;
       lane_records[port] = 0;
       lost_records[port] = 0;
+      loss_records[port] = 0;
+      arrival_log[port]  = 0;
       lane_exact[port]   = 1;
       aligned_records[port] = 0;
       flit_records[port] = 0;
@@ -1310,6 +1324,8 @@
     reg_expect(ADDR_STALL_LIMIT, 32'h0000_0012, "STALL_LIMIT");
     reg_write_word(ADDR_STALL_LIMIT, STALL_RESET);
     reg_write_word(ADDR_CONTROL, 32'hFFFF_FFFF);
+    reg_expect(ADDR_CONTROL, control_read(32'hFFFF_FFFF), "CONTROL");
+    reg_write_word(ADDR_CONTROL, CONTROL_RESET);
     reg_expect(ADDR_CONTROL, CONTROL_RESET, "CONTROL");
 
     // Counters count, reads leave them, any write clears them
@@ -1461,6 +1477,7 @@
     core_release = $realtime;
     for (int port = 0; port < PORTS; port++) begin
       actual[port].delete();
+      arrival[port].delete();
       models[port].restart(tx[port].pushed);
       fits[port].reset();
       tx[port].realign_at_next_marker();
@@ -1469,6 +1486,7 @@
       tx[port].change_pending = 0;
       lane_records[port] = 0;
       lost_records[port] = 0;
+      loss_records[port] = 0;
     end
   endtask
 
@@ -2604,6 +2622,526 @@
   endtask
 
   // ==========================================================================
+  // Test: replay match filter (release 1.3)
+  // ==========================================================================
+
+  // CONTROL bit 9 (implementation plan, section 13). While it is 1, a
+  // replayed flit that matches its stored copy makes no trace record.
+  // REPLAYS still counts it, and every other record is made as before.
+
+  localparam bit [31:0] CONTROL_FILTER = 32'd1 << CONTROL_FILTER_BIT;
+
+  // Write timing. The core takes a request in cycle S, the second core
+  // cycle after the reg_clk edge that accepts it (a two-stage
+  // synchronizer), and the new CONTROL value holds from S + 3. A flit
+  // record made in S + 3 or later meets the new filter value, one made in
+  // S + 2 or earlier the old one. With the trace output idle, a record is
+  // on trace_valid three cycles after the cycle in which it is made.
+  localparam int REQUEST_TAKEN  = 2;
+  localparam int CONTROL_LOADED = 3;
+  localparam int TRACE_DELAY    = 3;
+
+  // --------------------------------------------------------------------------
+  // Steps run by one process
+  // --------------------------------------------------------------------------
+
+  // The compiled bench holds a task's code once for every call, so the
+  // longer steps of these cases are taken by one process and called through
+  // 'step', which only hands them over.
+  localparam int STEP_DRAIN    = 0;
+  localparam int STEP_WRITE    = 1;
+  localparam int STEP_EXPECT   = 2;
+  localparam int STEP_COUNTERS = 3;
+  localparam int STEP_FILTER   = 4;
+
+  bit        step_busy = 0;
+  int        step_kind;
+  int        step_port;
+  bit [15:0] step_addr;
+  bit [31:0] step_value;
+  string     step_name;
+
+  initial forever begin : step_runner
+    wait (step_busy);
+    case (step_kind)
+      STEP_DRAIN:    drain(80);
+      STEP_WRITE:    reg_write_word(step_addr, step_value);
+      STEP_EXPECT:   reg_expect(step_addr, step_value, step_name);
+      STEP_COUNTERS: check_counters(step_port, step_value[7:0]);
+      default: begin
+        reg_write_word(ADDR_CONTROL, step_value);
+        for (int port = 0; port < PORTS; port++) begin
+          tx[port].trace_enable = step_value[CONTROL_TRACE_BIT];
+          tx[port].match_filter = step_value[CONTROL_FILTER_BIT];
+        end
+      end
+    endcase
+    step_busy = 0;
+  end
+
+  task automatic step(int kind, bit [15:0] addr = 16'd0, bit [31:0] value = 32'd0, string name = "",
+                      int port = 0);
+    step_kind  = kind;
+    step_addr  = addr;
+    step_value = value;
+    step_name  = name;
+    step_port  = port;
+    step_busy  = 1;
+    wait (!step_busy);
+  endtask
+
+  // CONTROL written with the reset value's other fields and the filter as
+  // given; the flits sent from here on meet it.
+  task automatic write_filter(bit on);
+    step(STEP_FILTER, ADDR_CONTROL, CONTROL_RESET_VALUE | (on ? CONTROL_FILTER : 32'd0));
+  endtask
+
+  // A request sent from the next falling reg_clk edge. 'accept' is the core
+  // cycle in which the rising reg_clk edge that accepts it falls. Returns at
+  // the falling edge after that, with the handshake up.
+  task automatic reg_send_timed(bit write, bit [15:0] addr, bit [31:0] wdata, output longint accept);
+    @(negedge reg_clk);
+    reg_req      = 1'b1;
+    reg_write    = write;
+    reg_addr     = addr;
+    reg_wdata    = wdata;
+    reg_pending  = 1;
+    reg_acked    = 0;
+    @(posedge reg_clk);
+    accept = core_cycle;
+    @(negedge reg_clk);
+    reg_req      = 1'b0;
+    reg_write    = 1'($urandom);
+    reg_addr     = 16'($urandom);
+    reg_wdata    = $urandom;
+  endtask
+
+  // Every kind of flit record from one port: gap, stored, match, mismatch,
+  // outside and CRC, and the gap after the CRC error.
+  function automatic void every_record(int port);
+    bit [11:0] skipped;
+    void'(tx[port].send_new(12));
+    skipped = tx[port].next_seq;
+    void'(tx[port].send_gap(3));
+    void'(tx[port].send_replay(skipped, 3));
+    void'(tx[port].send_replay(skipped - 12'd6, 4));
+    void'(tx[port].send_changed_replay(skipped - 12'd2, 5, 32'h0000_0100));
+    void'(tx[port].send_replay(skipped - 12'd200, 1));
+    void'(tx[port].send_bad_crc(7, 32'h0000_0040));
+    void'(tx[port].send_replay(skipped + 12'd1, 1));
+    void'(tx[port].send_new(2));
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // CONTROL bit 9 with port 0 disabled and idle (review finding E2)
+  // --------------------------------------------------------------------------
+
+  // A write that is acknowledged but not loaded (as behind a gated clock)
+  // reads back the old value. The filter then acts on port 0 once the port
+  // is enabled again, and stops acting once it is cleared.
+  task automatic filter_regs_case();
+    bit [31:0] writes [5];
+    writes = '{32'h0000_010E, 32'h0000_030E, 32'hFFFF_FEFE, 32'h0000_010E, CONTROL_RESET_VALUE | CONTROL_FILTER};
+    step(STEP_EXPECT, ADDR_CONTROL, CONTROL_RESET_VALUE, "CONTROL before any write (filter reset 0)");
+
+    lane_expect(0, EV_REALIGN | EV_ALIGNED, width_set(0));
+    foreach (writes[k]) begin
+      step(STEP_WRITE, ADDR_CONTROL, writes[k]);
+      if (k == 0) begin
+        tx[0].enabled = 0;
+        tx[0].realign_at_next_marker();
+        tx[0].send_marker();
+        wait_all_sent();
+        wait_cycles(40);
+      end
+      step(STEP_EXPECT, ADDR_CONTROL, control_read(writes[k]),
+           $sformatf("CONTROL after a write of %08h with port 0 %s", writes[k],
+                     writes[k][0] ? "enabled" : "disabled and idle"));
+    end
+
+    // port 0 enabled again with the filter on, then off: a record of each
+    // kind (none for the matches while the filter is on), and the lane
+    // record of its alignment
+    for (int on = 1; on >= 0; on--) begin
+      if (!on)
+        write_filter(0);
+      for (int port = 0; port < PORTS; port++)
+        tx[port].match_filter = on;
+      if (on) begin
+        tx[0].enabled = 1;
+        tx[0].send_idle(30);
+        tx[0].send_marker();
+      end
+      every_record(0);
+      step(STEP_DRAIN);
+      if (on) begin
+        lane_require(0, EV_ALIGNED, "alignment of port 0 with the filter on");
+        lane_expect(0, '0, width_set(0));
+      end
+    end
+    step(.kind(STEP_COUNTERS), .value(8'h12));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Three and four ports replaying at x8 (review finding E4)
+  // --------------------------------------------------------------------------
+
+  // Each round replays 'number' flits on each port of 'ports' at once, all
+  // matching (0), all mismatching (1) or alternating (2). A port's records
+  // made must be those that reached the trace output plus those that its
+  // loss records count.
+  typedef struct {
+    bit [3:0] ports;
+    bit       filter;
+    int       pattern;
+    int       number;
+    bit       must_lose;
+    string    what;
+  } loss_round_t;
+
+  task automatic filter_loss_case();
+    loss_round_t rounds [6];
+    int unsigned replays0    [PORTS];
+    int unsigned mismatches0 [PORTS];
+    int          replays     [PORTS];
+    int          mismatches  [PORTS];
+
+    rounds[0] = '{4'b1111, 1, 0, 60, 0, "four ports matching, filter on"};
+    rounds[1] = '{4'b1110, 1, 1, 32, 1, "three ports mismatching, filter on"};
+    rounds[2] = '{4'b1111, 1, 1, 32, 1, "four ports mismatching, filter on"};
+    rounds[3] = '{4'b1111, 1, 2, 32, 0, "four ports matching and mismatching, filter on"};
+    rounds[4] = '{4'b0111, 0, 0, 32, 1, "three ports matching, filter off"};
+    rounds[5] = '{4'b1111, 0, 2, 32, 1, "four ports matching and mismatching, filter off"};
+
+    // LOST is 0 before the first round, which must lose nothing
+    write_filter(1);
+    for (int port = 0; port < PORTS; port++) begin
+      void'(tx[port].send_new(72));
+      if (lost_records[port] != 0) begin
+        step(STEP_WRITE, counter_addr(port, CNT_LOST), $urandom);
+        lost_records[port] = 0;
+      end
+      loss_records[port] = 0;
+    end
+    step(STEP_DRAIN);
+    for (int port = 0; port < PORTS; port++) begin
+      models[port].run_all();
+      replays0[port]    = models[port].hypo[0].count[CNT_REPLAYS];
+      mismatches0[port] = models[port].hypo[0].count[CNT_MISMATCH];
+      replays[port]     = 0;
+      mismatches[port]  = 0;
+    end
+
+    foreach (rounds[r]) begin
+      int made     [PORTS];
+      int records0 [PORTS];
+      int lost0    [PORTS];
+      int losses0  [PORTS];
+      int dropped;
+
+      if (r == 4)
+        write_filter(0);
+      for (int port = 0; port < PORTS; port++) begin
+        bit [11:0] first;
+        made[port]     = 0;
+        records0[port] = flit_records[port];
+        lost0[port]    = lost_records[port];
+        losses0[port]  = loss_records[port];
+        if (!rounds[r].ports[port])
+          continue;
+        first = tx[port].next_seq - 12'(rounds[r].number) - 12'd8;
+        for (int k = 0; k < rounds[r].number; k++) begin
+          bit mismatch;
+          mismatch = rounds[r].pattern == 1 || (rounds[r].pattern == 2 && k % 2 == 1);
+          if (mismatch)
+            void'(tx[port].send_changed_replay(first + 12'(k), 1 + k % 14, 32'd1 << (k % 32)));
+          else
+            void'(tx[port].send_replay(first + 12'(k), 1));
+          replays[port]++;
+          if (mismatch)
+            mismatches[port]++;
+          if (mismatch || !rounds[r].filter)
+            made[port]++;
+        end
+      end
+      step(STEP_DRAIN);
+
+      dropped = 0;
+      for (int port = 0; port < PORTS; port++) begin
+        int taken;
+        int lost;
+        taken = flit_records[port] - records0[port];
+        lost  = lost_records[port] - lost0[port];
+        $display("%0.3f %s: port %0d made %0d records, %0d on the trace output, %0d lost in %0d loss records",
+                 $realtime, rounds[r].what, port, made[port], taken, lost, loss_records[port] - losses0[port]);
+        if (taken + lost != made[port] || (made[port] == 0 && loss_records[port] != losses0[port]))
+          fail($sformatf("%s: port %0d made %0d records, %0d reached the trace output, %0d loss records count %0d",
+                         rounds[r].what, port, made[port], taken, loss_records[port] - losses0[port], lost));
+        dropped += lost;
+      end
+      if (rounds[r].must_lose && dropped == 0)
+        fail($sformatf("%s: no record was lost", rounds[r].what));
+
+      // with the filter on, four ports replaying matching flits lose nothing
+      if (r == 0)
+        for (int port = 0; port < PORTS; port++)
+          step(STEP_EXPECT, counter_addr(port, CNT_LOST), 32'd0,
+               $sformatf("port %0d LOST after matching replays on four ports with the filter on", port));
+    end
+    write_filter(0);
+
+    // REPLAYS and MISMATCHES against the replays sent, LOST against the
+    // loss records
+    for (int port = 0; port < PORTS; port++) begin
+      models[port].run_all();
+      if (models[port].hypo[0].count[CNT_REPLAYS] - replays0[port] != replays[port] ||
+          models[port].hypo[0].count[CNT_MISMATCH] - mismatches0[port] != mismatches[port])
+        fail($sformatf("port %0d: the model counts %0d replays and %0d mismatches, the bench sent %0d and %0d",
+                       port, models[port].hypo[0].count[CNT_REPLAYS] - replays0[port],
+                       models[port].hypo[0].count[CNT_MISMATCH] - mismatches0[port],
+                       replays[port], mismatches[port]));
+      step(.kind(STEP_COUNTERS), .value(8'h92), .port(port));
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
+  // CONTROL writes around the cycle of a record
+  // --------------------------------------------------------------------------
+
+  // A record's trace cycle with the output idle, from its flit's last beat
+  // at x8. The lanes run at 15/16 of core_clk with no skew, so the cycles
+  // repeat every 15 beats; 'arrival_table' holds them from a replay with the
+  // filter off.
+  longint arrival_table [15];
+  bit     arrival_known [15];
+
+  function automatic int last_beat(int port, int index);
+    return models[port].log[index].beat0 + 16 / width_lanes(models[port].log[index].width_code) - 1;
+  endfunction
+
+  function automatic longint arrival_of(int port, int index);
+    int beat;
+    beat = last_beat(port, index);
+    return 16 * longint'(beat / 15) + arrival_table[beat % 15];
+  endfunction
+
+  // Matching replays on port 0 while CONTROL is written with the filter
+  // on, off, on and so on, until a record has been made in each cycle from
+  // S to S + 6 of a write of each direction. Each record must reach the
+  // trace output exactly when the filter value of the cycle it is made in
+  // is 0.
+  task automatic filter_timing_case();
+    localparam int MAX_WRITES = 40;
+    int        first;
+    int        stream_first;
+    int        stream_last;
+    int        writes;
+    bit        on;
+    bit [6:0]  covered [2];
+    longint    accepts [$];
+    bit        values  [$];
+    bit [31:0] ignored;
+
+    write_filter(0);
+    void'(tx[0].send_new(64));
+    step(STEP_DRAIN);
+
+    // calibration: every record of a matching replay reaches the output
+    foreach (arrival_known[r])
+      arrival_known[r] = 0;
+    arrival_log[0] = 1;
+    arrival_got[0].delete();
+    first = tx[0].send_replay(tx[0].next_seq - 12'd60, 60);
+    step(STEP_DRAIN);
+    for (int index = first; index < first + 60; index++) begin
+      int     beat;
+      longint offset;
+      if (!arrival_got[0].exists(index)) begin
+        fail($sformatf("no record of flit %0d in the calibration replay", index));
+        continue;
+      end
+      beat   = last_beat(0, index);
+      offset = arrival_got[0][index] - 16 * longint'(beat / 15);
+      if (!arrival_known[beat % 15]) begin
+        arrival_table[beat % 15] = offset;
+        arrival_known[beat % 15] = 1;
+      end else if (arrival_table[beat % 15] != offset)
+        fail($sformatf("record of flit %0d (last beat %0d) on the trace output in cycle %0d, %0d expected from 15 beats earlier",
+                       index, beat, arrival_got[0][index], arrival_of(0, index)));
+    end
+    foreach (arrival_known[r])
+      if (!arrival_known[r])
+        fail($sformatf("no calibration for beats %0d modulo 15", r));
+
+    arrival_got[0].delete();
+    covered[0]   = '0;
+    covered[1]   = '0;
+    stream_first = tx[0].pushed;
+    void'(tx[0].send_replay(tx[0].next_seq - 12'd60, 60));
+    wait_flit(0, stream_first + 8);
+    on     = 1;
+    writes = 0;
+    while (writes < MAX_WRITES && (covered[0] != 7'h7F || covered[1] != 7'h7F)) begin
+      longint accept;
+      longint loaded;
+      if (tx[0].queued() < 45)
+        void'(tx[0].send_replay(tx[0].next_seq - 12'd60, 60));
+      reg_send_timed(1, ADDR_CONTROL, CONTROL_RESET_VALUE | (on ? CONTROL_FILTER : 32'd0), accept);
+      loaded = accept + REQUEST_TAKEN + CONTROL_LOADED;
+      tx[0].match_filter = on;
+      for (int index = stream_first; index < models[0].log.size(); index++) begin
+        longint made;
+        int     offset;
+        made   = arrival_of(0, index) - TRACE_DELAY;
+        offset = int'(loaded - made);
+        if (made >= loaded)
+          models[0].log[index].match_filter = on;
+        if (offset >= -3 && offset <= 3)
+          covered[on][offset + 3] = 1;
+      end
+      if (verbose)
+        $display("%0.3f CONTROL write of filter %0d accepted in core cycle %0d: S = %0d, new value from %0d",
+                 $realtime, on, accept, accept + REQUEST_TAKEN, loaded);
+      accepts.push_back(accept);
+      values.push_back(on);
+      reg_wait(1, ADDR_CONTROL, ignored);
+      on = !on;
+      writes++;
+    end
+    stream_last = tx[0].pushed - 1;
+    step(STEP_DRAIN);
+    arrival_log[0] = 0;
+
+    for (int index = stream_first; index <= stream_last; index++) begin
+      longint made;
+      bit     filter;
+      string  near;
+      made   = arrival_of(0, index) - TRACE_DELAY;
+      filter = 0;
+      near   = "";
+      foreach (accepts[w]) begin
+        longint since;
+        since = made - (accepts[w] + REQUEST_TAKEN);
+        if (since >= CONTROL_LOADED)
+          filter = values[w];
+        if (since >= -4 && since <= 8)
+          near = $sformatf(", S + %0d of write %0d", since, w);
+      end
+      if (models[0].log[index].match_filter != filter)
+        fail($sformatf("flit %0d was predicted with filter %0d, its record cycle gives %0d",
+                       index, models[0].log[index].match_filter, filter));
+      if (arrival_got[0].exists(index) == filter)
+        fail($sformatf("record of flit %0d (made in cycle %0d%s) %s with the filter %0d",
+                       index, made, near, filter ? "seen" : "missing", filter));
+      else if (!filter && arrival_got[0][index] != made + TRACE_DELAY)
+        fail($sformatf("record of flit %0d on the trace output in cycle %0d, %0d expected",
+                       index, arrival_got[0][index], made + TRACE_DELAY));
+    end
+    for (int dir = 0; dir < 2; dir++)
+      for (int offset = -3; offset <= 3; offset++)
+        if (!covered[dir][offset + 3])
+          fail($sformatf("no record made in S + %0d of a write that turns the filter %s",
+                         3 - offset, dir ? "on" : "off"));
+    $display("filter timing: %0d writes, records of flits %0d to %0d", writes, stream_first, stream_last);
+    write_filter(0);
+    step(.kind(STEP_COUNTERS), .value(8'h12));
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Core and register resets in the middle of a CONTROL write
+  // --------------------------------------------------------------------------
+
+  // Each case writes CONTROL from 'start' to 'written' and asserts, with
+  // the handshake up, the core reset alone (0), the register reset alone
+  // (1) or both (2). After a core reset the held request completes in the
+  // core's first cycles; after a register reset a read is sent in the first
+  // cycle that the register port accepts. CONTROL must then read 'expected',
+  // and the ports carry traffic under it.
+  task automatic filter_reset_case();
+    bit [31:0] start    [3];
+    bit [31:0] written  [3];
+    bit [31:0] expected [3];
+    string     what     [3];
+    start    = '{CONTROL_RESET_VALUE, CONTROL_RESET_VALUE | CONTROL_FILTER, CONTROL_RESET_VALUE | CONTROL_FILTER};
+    written  = '{CONTROL_RESET_VALUE | CONTROL_FILTER, CONTROL_RESET_VALUE, 32'h0000_030E};
+    expected = '{CONTROL_RESET_VALUE | CONTROL_FILTER, CONTROL_RESET_VALUE, CONTROL_RESET_VALUE};
+    what     = '{"a core reset", "a register reset", "core and register resets"};
+
+    foreach (what[c]) begin
+      bit [31:0] value;
+      longint    accept;
+      step(STEP_FILTER, ADDR_CONTROL, start[c]);
+      for (int port = 0; port < PORTS; port++)
+        lane_expect(port, c == 1 ? 38'd0 : EV_REALIGN | EV_ALIGNED, width_set(0));
+      reg_send_timed(1, ADDR_CONTROL, written[c], accept);
+      if (c != 0) begin
+        reg_pending  = 0;
+        reg_optional = 1;
+      end
+      fork
+        if (c != 1) begin
+          core_rst_n = 1'b0;
+          wait_cycles(16);
+        end
+        if (c != 0) begin
+          reg_rst_n = 1'b0;
+          repeat (4) @(negedge reg_clk);
+          reg_rst_n = 1'b1;
+        end
+      join
+      if (c != 1)
+        core_restart();
+      if (c == 0) begin
+        reg_wait(1, ADDR_CONTROL, value);
+        reg_read(ADDR_CONTROL, value);
+      end else begin
+        repeat (2) @(negedge reg_clk);
+        reg_send_now(0, ADDR_CONTROL, 32'd0);
+        reg_wait(0, ADDR_CONTROL, value);
+        reg_optional = 0;
+      end
+      if (value !== expected[c])
+        fail($sformatf("CONTROL read %08h after %s in a write of %08h over %08h, expected %08h",
+                       value, what[c], written[c], start[c], expected[c]));
+
+      // matching and mismatching replays on port 0 under the value read
+      for (int port = 0; port < PORTS; port++) begin
+        tx[port].match_filter = value[CONTROL_FILTER_BIT];
+        tx[port].send_idle(30);
+        tx[port].send_marker();
+      end
+      void'(tx[0].send_new(12));
+      void'(tx[0].send_replay(tx[0].next_seq - 12'd6, 4));
+      void'(tx[0].send_changed_replay(tx[0].next_seq - 12'd2, 3, 32'h0001_0000));
+      step(STEP_DRAIN);
+      for (int port = 0; port < PORTS; port++) begin
+        if (c != 1)
+          lane_require(port, EV_ALIGNED, $sformatf("alignment after %s in a CONTROL write", what[c]));
+        lane_expect(port, '0, width_set(0));
+      end
+    end
+    step(.kind(STEP_COUNTERS), .value(8'h92));
+  endtask
+
+  // One lane rate exactly 15/16 of core_clk and no skew, so that the
+  // timing case can place records to the cycle. +part=regs, loss, timing
+  // or reset runs one case alone.
+  task automatic test_match_filter();
+    string part;
+    part = "";
+    void'($value$plusargs("part=%s", part));
+    startup(0, 0);
+    if (part == "" || part == "regs")
+      filter_regs_case();
+    if (part == "" || part == "loss")
+      filter_loss_case();
+    if (part == "" || part == "timing")
+      filter_timing_case();
+    if (part == "" || part == "reset")
+      filter_reset_case();
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -2637,6 +3175,7 @@
       "reset_lane":  test_reset_lane();
       "reset_core":  test_reset_core();
       "reset_start": test_reset_start();
+      "match_filter": test_match_filter();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
