// ============================================================================
// lmon_tx_pkg.sv : far-end link transmitter for one LMON port
// ============================================================================

package lmon_tx_pkg;

  import lmon_ref_pkg::*;

  // ==========================================================================
  // Blocks and items
  // ==========================================================================

  localparam bit [1:0] SYNC_DATA    = 2'b01;
  localparam bit [1:0] SYNC_CONTROL = 2'b10;

  typedef struct {
    bit [1:0]  sync;
    bit [31:0] data;
    int        beat;
    int        flit;
    int        flit_beat;
  } block_t;

  localparam int ITEM_FLIT    = 0;
  localparam int ITEM_MARKER  = 1;
  localparam int ITEM_MESSAGE = 2;
  localparam int ITEM_IDLE    = 3;

  typedef struct {
    int        kind;
    flit_t     flit;
    int        beats;
    bit [31:0] message [8][3];
    bit [1:0]  message_sync [8][3];
    bit        apply;
    int        width_code;
    bit [23:0] map;
    int        lead;
    bit        new_epoch;
    bit [7:0]  bad_lanes;
    int        bad_period;
    bit [7:0]  header_lanes;
    int        header_beat;
    bit [1:0]  header_sync;
  } item_t;

  // ==========================================================================
  // Transmitter
  // ==========================================================================

  class link_tx;
    int            port;
    port_predictor model;

    // far-end map
    int            width_code;
    bit [23:0]     map;
    bit            change_pending;
    int            change_lead;
    int            change_width;
    bit [23:0]     change_map;

    // sequence numbers and the copies kept for replay
    bit [11:0]     next_seq;
    int            salt;
    flit_t         sent [int];

    // lane queues and the items behind them
    block_t        lanes [8][$];
    item_t         items [$];
    item_t         current;
    int            current_beat;
    bit            busy;
    int            beat;
    int            flit_open;
    int            marker_interval;
    int            since_marker;
    int            bad_header [8];
    int            header_period;
    int            lane_delay [8];

    // what the port is expected to do with the flits
    bit            deliver;
    bit            align_pending;
    bit [7:0]      read_set;
    bit            uncertain;
    bit            trace_enable;
    bit            enabled;
    int            last_flit;
    int            pushed;
    int            marker_beat;
    int            epoch;
    int            marker_seen [8];
    real           marker_time [8];

    function new(int port, port_predictor model);
      this.port            = port;
      this.model           = model;
      this.width_code      = 0;
      this.map             = MAP_IDENTITY;
      this.change_pending  = 0;
      this.change_lead     = 0;
      this.change_width    = 0;
      this.change_map      = MAP_IDENTITY;
      this.next_seq        = 12'd0;
      this.salt            = port * 7919 + 1;
      this.busy            = 0;
      this.current_beat    = 0;
      this.beat            = 0;
      this.flit_open       = -1;
      this.marker_interval = 0;
      this.since_marker    = 0;
      this.deliver         = 0;
      this.align_pending   = 1;
      this.read_set        = 8'hFF;
      this.uncertain       = 0;
      this.trace_enable    = 1;
      this.enabled         = 1;
      this.last_flit       = -1;
      this.pushed          = 0;
      this.marker_beat     = -1;
      this.epoch           = 0;
      this.header_period   = 0;
      foreach (bad_header[l]) begin
        bad_header[l]  = 0;
        lane_delay[l]  = 0;
        marker_seen[l] = -1;
        marker_time[l] = 0.0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Items from the tests
    // ------------------------------------------------------------------------

    // returns the index the flit will have in the log
    function int push_flit(flit_t flit);
      item_t item;
      item.kind = ITEM_FLIT;
      item.flit = flit;
      items.push_back(item);
      pushed++;
      return pushed - 1;
    endfunction

    function flit_t new_flit(bit [11:0] seq);
      flit_t flit;
      salt++;
      flit = make_flit(port, seq, salt);
      sent[int'(seq)] = flit;
      return flit;
    endfunction

    // next in-order flits; returns the log index of the first
    function int send_new(int number);
      int first;
      first = pushed;
      for (int k = 0; k < number; k++) begin
        void'(push_flit(new_flit(next_seq)));
        next_seq++;
      end
      return first;
    endfunction

    // skip 'skipped' numbers, then one flit
    function int send_gap(int skipped);
      next_seq = next_seq + 12'(skipped);
      return send_new(1);
    endfunction

    // a flit that fails its CRC
    function int send_bad_crc(int word, bit [31:0] flip);
      flit_t flit;
      flit = new_flit(next_seq);
      flit[32*word +: 32] ^= flip;
      next_seq++;
      return push_flit(flit);
    endfunction

    // replay of the copies last sent
    function int send_replay(bit [11:0] first, int number);
      int index;
      index = pushed;
      for (int k = 0; k < number; k++) begin
        bit [11:0] seq;
        seq = first + 12'(k);
        if (!sent.exists(int'(seq)))
          void'(new_flit(seq));
        void'(push_flit(sent[int'(seq)]));
      end
      return index;
    endfunction

    // replay whose payload differs from the copy sent, with a correct CRC
    function int send_changed_replay(bit [11:0] seq, int word, bit [31:0] flip);
      flit_t flit;
      flit = sent[int'(seq)];
      flit[32*word +: 32] ^= flip;
      return push_flit(seal_flit(flit));
    endfunction

    // 'new_epoch': the port may realign at this marker
    function void send_marker(bit new_epoch = 0);
      item_t item;
      item.kind      = ITEM_MARKER;
      item.new_epoch = new_epoch;
      items.push_back(item);
    endfunction

    function void send_idle(int beats);
      item_t item;
      item.kind  = ITEM_IDLE;
      item.beats = beats;
      items.push_back(item);
    endfunction

    // idles whose header is invalid on 'lanes' in the first of every
    // 'period' beats
    function void send_bad_headers(bit [7:0] lanes, int period, int beats);
      item_t item;
      item.kind       = ITEM_IDLE;
      item.beats      = beats;
      item.bad_lanes  = lanes;
      item.bad_period = period;
      items.push_back(item);
    endfunction

    // message on every lane of the far end's current map; 'apply' moves the
    // far end to the new map after 'lead' flits
    function void send_message(int width_code, bit [23:0] map, int lead, bit [11:0] seq,
                               bit apply);
      item_t    item;
      message_t words;
      words = make_message(2'(width_code), 4'(lead), seq, map);
      item.kind          = ITEM_MESSAGE;
      item.apply         = apply;
      item.width_code    = width_code;
      item.map           = map;
      item.lead          = lead;
      for (int l = 0; l < 8; l++)
        for (int j = 0; j < 3; j++) begin
          item.message[l][j]      = words[j];
          item.message_sync[l][j] = SYNC_CONTROL;
        end
      items.push_back(item);
    endfunction

    // last queued message: change one lane's copy
    function void corrupt_message(int lane, int word, bit [31:0] flip);
      item_t item;
      item = items.pop_back();
      item.message[lane][word] = item.message[lane][word] ^ flip;
      items.push_back(item);
    endfunction

    // last queued message: another sync header on one lane's word
    function void message_header(int lane, int word, bit [1:0] sync);
      item_t item;
      item = items.pop_back();
      item.message_sync[lane][word] = sync;
      items.push_back(item);
    endfunction

    // last queued message: another type byte on one lane's word
    function void message_type(int lane, int word, bit [7:0] value);
      item_t item;
      item = items.pop_back();
      item.message[lane][word][31:24] = value;
      items.push_back(item);
    endfunction

    // last queued message: one lane's CRC-8 made to fit its changed words
    function void reseal_message(int lane);
      item_t item;
      item = items.pop_back();
      item.message[lane][2][7:0] = message_crc(item.message[lane][0], item.message[lane][1]);
      items.push_back(item);
    endfunction

    // last queued flit or marker: header 'sync' on 'lanes' in one beat
    function void item_header(bit [7:0] lanes, int beat, bit [1:0] sync);
      item_t item;
      item = items.pop_back();
      item.header_lanes = lanes;
      item.header_beat  = beat;
      item.header_sync  = sync;
      items.push_back(item);
    endfunction

    function int queued();
      int total;
      total = items.size() + (busy ? 1 : 0);
      return total;
    endfunction

    // delay one lane by whole blocks
    function void delay_lane(int lane, int blocks);
      lane_delay[lane] += blocks;
      for (int k = 0; k < blocks; k++) begin
        block_t idle;
        idle.sync      = SYNC_CONTROL;
        idle.data      = {TYPE_IDLE, 24'd0};
        idle.beat      = -1;
        idle.flit      = -1;
        idle.flit_beat = -1;
        lanes[lane].push_front(idle);
      end
    endfunction

    // The port realigns at the next marker; flits before it are lost.
    function void realign_at_next_marker();
      deliver       = 0;
      align_pending = 1;
      epoch++;
    endfunction

    // ------------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------------

    function block_t idle_block();
      block_t b;
      b.sync      = SYNC_CONTROL;
      b.data      = {TYPE_IDLE, 24'd0};
      b.beat      = beat;
      b.flit      = -1;
      b.flit_beat = -1;
      return b;
    endfunction

    function void push_block(int lane, block_t b);
      if (busy && current.header_lanes[lane] && current_beat == current.header_beat)
        b.sync = current.header_sync;
      if (bad_header[lane] > 0) begin
        b.sync = 2'b00;
        bad_header[lane]--;
      end
      lanes[lane].push_back(b);
    endfunction

    function void emit_idle(bit [7:0] bad = 8'h00);
      for (int l = 0; l < 8; l++) begin
        block_t b;
        b = idle_block();
        if (bad[l])
          b.sync = 2'b00;
        push_block(l, b);
      end
    endfunction

    function void emit_marker();
      for (int l = 0; l < 8; l++) begin
        block_t b;
        b      = idle_block();
        b.data = {TYPE_MARKER, 24'd0};
        push_block(l, b);
      end
      since_marker = 0;
      marker_beat  = beat;
      if (align_pending && enabled) begin
        align_pending = 0;
        deliver       = 1;
      end
    endfunction

    function void emit_flit_beat();
      int        lanes_used;
      bit [7:0]  used;
      flit_entry entry;
      lanes_used = width_lanes(width_code);
      entry      = model.log[flit_open];
      used       = 8'h00;
      for (int s = 0; s < lanes_used; s++) begin
        block_t b;
        int     lane;
        int     w;
        lane        = map_lane(map, s);
        w           = current_beat * lanes_used + s;
        b.sync      = SYNC_DATA;
        b.data      = current.flit[32*w +: 32];
        b.beat      = beat;
        b.flit      = flit_open;
        b.flit_beat = current_beat;
        used[lane]  = 1'b1;
        push_block(lane, b);
      end
      for (int l = 0; l < 8; l++)
        if (!used[l]) begin
          block_t b;
          b           = idle_block();
          b.flit      = flit_open;
          b.flit_beat = current_beat;
          push_block(l, b);
        end
    endfunction

    function void emit_message_beat();
      bit [7:0] carriers;
      carriers = map_lanes(map, width_code);
      for (int l = 0; l < 8; l++) begin
        block_t b;
        b = idle_block();
        if (carriers[l]) begin
          b.sync = current.message_sync[l][current_beat];
          b.data = current.message[l][current_beat];
        end
        push_block(l, b);
      end
    endfunction

    // From the switch boundary on, every beat goes out under the new map.
    function void apply_change();
      width_code     = change_width;
      map            = change_map;
      change_pending = 0;
    endfunction

    function void start_flit();
      flit_entry entry;
      if (change_pending && change_lead == 0)
        apply_change();
      entry = model.add_flit(current.flit, width_code, map, beat);
      entry.deliver      = deliver && enabled;
      entry.trace_enable = trace_enable;
      entry.read_set     = read_set;
      entry.exact        = !uncertain;
      entry.epoch        = epoch;
      entry.blocks_left  = 8 * (16 / width_lanes(width_code));
      flit_open = entry.index;
      last_flit = entry.index;
    endfunction

    function void end_flit();
      if (change_pending) begin
        change_lead--;
        if (change_lead == 0)
          apply_change();
      end
      flit_open = -1;
    endfunction

    // One block on every lane.
    function void produce_beat();
      if (!busy) begin
        if (marker_interval > 0 && since_marker >= marker_interval) begin
          emit_marker();
          beat++;
          return;
        end
        header_period = 0;
        if (items.size() == 0) begin
          emit_idle();
          since_marker++;
          beat++;
          return;
        end
        current      = items.pop_front();
        current_beat = 0;
        busy         = 1;
        if (current.kind == ITEM_FLIT)
          start_flit();
      end

      case (current.kind)
        ITEM_FLIT: begin
          emit_flit_beat();
          current_beat++;
          if (current_beat == 16 / width_lanes(width_code)) begin
            end_flit();
            busy = 0;
          end
        end
        ITEM_MARKER: begin
          emit_marker();
          if (current.new_epoch)
            epoch++;
          busy = 0;
        end
        ITEM_MESSAGE: begin
          emit_message_beat();
          current_beat++;
          if (current_beat == 3) begin
            busy = 0;
            if (current.apply) begin
              change_pending = 1;
              change_lead    = current.lead;
              change_width   = current.width_code;
              change_map     = current.map;
              if (current.lead == 0)
                apply_change();
            end
          end
        end
        default: begin
          header_period = current.bad_period;
          if (current.bad_period > 0 && current_beat % current.bad_period == 0)
            emit_idle(current.bad_lanes);
          else
            emit_idle();
          current_beat++;
          if (current_beat >= current.beats)
            busy = 0;
        end
      endcase
      if (current.kind != ITEM_MARKER)
        since_marker++;
      beat++;
    endfunction

    function block_t next_block(int lane);
      while (lanes[lane].size() == 0)
        produce_beat();
      return lanes[lane].pop_front();
    endfunction

    // ------------------------------------------------------------------------
    // Pin times, from the lane drivers
    // ------------------------------------------------------------------------

    function void sampled(int lane, block_t b, real when);
      flit_entry entry;
      if (b.beat >= 0 && b.sync == SYNC_CONTROL && b.data[31:24] == TYPE_MARKER) begin
        marker_seen[lane] = b.beat;
        marker_time[lane] = when;
      end
      if (b.flit < 0)
        return;
      entry = model.log[b.flit];
      if (b.flit_beat == 0) begin
        entry.lane_time[lane] = when;
        entry.lane_seen[lane] = 1'b1;
      end
      entry.blocks_left--;
      if (when > entry.time_done)
        entry.time_done = when;
    endfunction

    // Pin time of a beat's first block, taken forward from the last marker
    // that each lane sampled. It holds while no lane's delay or phase has
    // changed since those markers.
    function real beat_time(int number, real period);
      real earliest;
      earliest = 1.0e30;
      for (int l = 0; l < 8; l++)
        if (marker_seen[l] >= 0 && marker_time[l] + (number - marker_seen[l]) * period < earliest)
          earliest = marker_time[l] + (number - marker_seen[l]) * period;
      return earliest;
    endfunction

    function void dropped(int lane, block_t b, real when);
      flit_entry entry;
      if (b.flit < 0)
        return;
      entry = model.log[b.flit];
      entry.blocks_left--;
      if (when > entry.time_done)
        entry.time_done = when;
    endfunction
  endclass

endpackage
