// ============================================================================
// lmon_ref_pkg.sv : reference model of the LMON flit and record path
// ============================================================================

package lmon_ref_pkg;

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam int WORDS       = 16;
  localparam int SLOTS       = 128;
  localparam int SEQ_SPAN    = 4096;
  localparam int COUNTERS    = 8;

  typedef bit [511:0] flit_t;
  typedef bit [127:0] record_t;

  // record codes
  localparam bit [5:0] CODE_MATCH     = 6'h01;
  localparam bit [5:0] CODE_MISMATCH  = 6'h02;
  localparam bit [5:0] CODE_OUTSIDE   = 6'h03;
  localparam bit [5:0] CODE_STORED    = 6'h04;
  localparam bit [5:0] CODE_GAP       = 6'h05;
  localparam bit [5:0] CODE_CRC       = 6'h06;
  localparam bit [5:0] CODE_LANE      = 6'h10;
  localparam bit [5:0] CODE_LOSS      = 6'h3F;

  // counters, in register order from offset 0x10
  localparam int CNT_NEW      = 0;
  localparam int CNT_REPLAYS  = 1;
  localparam int CNT_CRC      = 2;
  localparam int CNT_GAPS     = 3;
  localparam int CNT_MISMATCH = 4;
  localparam int CNT_OUTSIDE  = 5;
  localparam int CNT_LANE     = 6;
  localparam int CNT_LOST     = 7;

  // flit kinds
  localparam int KIND_NEW     = 0;
  localparam int KIND_GAP     = 1;
  localparam int KIND_REPLAY  = 2;
  localparam int KIND_CRC     = 3;

  // lane-event detail bits
  localparam int EVT_LOCK     = 0;
  localparam int EVT_FAILED   = 8;
  localparam int EVT_OVERRUN  = 16;
  localparam int EVT_SUSPECT  = 24;
  localparam int EVT_SKEW     = 32;
  localparam int EVT_REALIGN  = 33;
  localparam int EVT_ALIGNED  = 34;
  localparam int EVT_WIDTH    = 35;
  localparam int EVT_PROTOCOL = 36;
  localparam int EVT_SWITCH   = 37;

  // control word types
  localparam bit [7:0] TYPE_MARKER = 8'hA5;
  localparam bit [7:0] TYPE_MSG0   = 8'hE1;
  localparam bit [7:0] TYPE_MSG1   = 8'hE2;
  localparam bit [7:0] TYPE_MSG2   = 8'hE3;
  localparam bit [7:0] TYPE_IDLE   = 8'h1E;

  localparam bit [23:0] MAP_IDENTITY = 24'hFAC688;

  // ==========================================================================
  // CRC-32 (04C11DB7, MSB first, init and final inversion)
  // ==========================================================================

  function automatic bit [31:0] crc32_shift(bit [31:0] crc, bit [31:0] data, int bits);
    for (int i = bits - 1; i >= 0; i--) begin
      bit feedback;
      feedback = crc[31] ^ data[i];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04C11DB7;
    end
    return crc;
  endfunction

  function automatic bit [31:0] flit_crc(flit_t flit);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int w = 0; w < WORDS - 1; w++)
      crc = crc32_shift(crc, flit[32*w +: 32], 32);
    return ~crc;
  endfunction

  function automatic bit [31:0] crc32_string(string text);
    bit [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < text.len(); i++)
      crc = crc32_shift(crc, {24'd0, text[i]}, 8);
    return ~crc;
  endfunction

  // ==========================================================================
  // CRC-8 (07, MSB first, init 00, no inversion)
  // ==========================================================================

  function automatic bit [7:0] crc8_shift(bit [7:0] crc, bit [47:0] data, int bits);
    for (int i = bits - 1; i >= 0; i--) begin
      bit feedback;
      feedback = crc[7] ^ data[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

  function automatic bit [7:0] crc8_string(string text);
    bit [7:0] crc;
    crc = 8'h00;
    for (int i = 0; i < text.len(); i++)
      crc = crc8_shift(crc, {40'd0, text[i]}, 8);
    return crc;
  endfunction

  function automatic bit [7:0] message_crc(bit [31:0] word0, bit [31:0] word1);
    return crc8_shift(8'h00, {word0[23:0], word1[23:0]}, 48);
  endfunction

  // ==========================================================================
  // Flits
  // ==========================================================================

  function automatic bit [31:0] mix32(bit [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB352D;
    value = value ^ (value >> 15);
    value = value * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic bit [31:0] flit_word(flit_t flit, int w);
    return flit[32*w +: 32];
  endfunction

  function automatic flit_t seal_flit(flit_t flit);
    flit[511:480] = flit_crc(flit);
    return flit;
  endfunction

  // Payload depends on port, sequence number and a salt, so a slot that is
  // reused never sees the same words twice.
  function automatic flit_t make_flit(int port, bit [11:0] seq, int salt);
    flit_t   flit;
    bit [31:0] seed;
    seed = mix32({port[3:0], seq, salt[15:0]} ^ 32'h5A17C0DE);
    for (int w = 0; w < WORDS - 1; w++)
      flit[32*w +: 32] = mix32(seed + w * 32'h9E3779B9);
    flit[31]   = 1'b0;
    flit[11:0] = seq;
    return seal_flit(flit);
  endfunction

  function automatic bit flit_crc_ok(flit_t flit);
    return flit_crc(flit) == flit[511:480];
  endfunction

  // ==========================================================================
  // Width-change message
  // ==========================================================================

  typedef bit [31:0] message_t [3];

  function automatic int width_lanes(int width_code);
    return 8 >> width_code;
  endfunction

  function automatic bit [23:0] pack_map(int lane0, int lane1, int lane2, int lane3,
                                         int lane4, int lane5, int lane6, int lane7);
    bit [23:0] map;
    map[2:0]   = lane0[2:0];
    map[5:3]   = lane1[2:0];
    map[8:6]   = lane2[2:0];
    map[11:9]  = lane3[2:0];
    map[14:12] = lane4[2:0];
    map[17:15] = lane5[2:0];
    map[20:18] = lane6[2:0];
    map[23:21] = lane7[2:0];
    return map;
  endfunction

  function automatic int map_lane(bit [23:0] map, int slot);
    return int'(map[3*slot +: 3]);
  endfunction

  function automatic bit [7:0] map_lanes(bit [23:0] map, int width_code);
    bit [7:0] lanes;
    lanes = 8'h00;
    for (int s = 0; s < width_lanes(width_code); s++)
      lanes[map_lane(map, s)] = 1'b1;
    return lanes;
  endfunction

  function automatic message_t make_message(bit [1:0] width_code, bit [3:0] lead,
                                            bit [11:0] seq, bit [23:0] map);
    message_t message;
    message[0] = {TYPE_MSG0, width_code, lead, 6'd0, seq};
    message[1] = {TYPE_MSG1, map};
    message[2] = {TYPE_MSG2, 16'd0, message_crc(message[0], message[1])};
    return message;
  endfunction

  // ==========================================================================
  // Sequence check
  // ==========================================================================

  function automatic int classify(bit expected_set, bit [11:0] expected, bit [11:0] seq);
    bit [11:0] distance;
    distance = seq - expected;
    if (!expected_set || distance == 0)
      return KIND_NEW;
    if (distance <= 12'd2047)
      return KIND_GAP;
    return KIND_REPLAY;
  endfunction

  // ==========================================================================
  // Trace records
  // ==========================================================================

  function automatic record_t make_record(bit [1:0] port, bit [5:0] code, bit [47:0] stamp,
                                          bit [11:0] seq, bit [59:0] detail);
    return {port, code, stamp, seq, detail};
  endfunction

  function automatic bit [1:0]  record_port(record_t r);   return r[127:126]; endfunction
  function automatic bit [5:0]  record_code(record_t r);   return r[125:120]; endfunction
  function automatic bit [47:0] record_stamp(record_t r);  return r[119:72];  endfunction
  function automatic bit [11:0] record_seq(record_t r);    return r[71:60];   endfunction
  function automatic bit [59:0] record_detail(record_t r); return r[59:0];    endfunction

  function automatic string record_text(record_t r);
    return $sformatf("port %0d code %02h stamp %0d seq %03h detail %015h",
                     record_port(r), record_code(r), record_stamp(r),
                     record_seq(r), record_detail(r));
  endfunction

  // A predicted flit record, without its stamp
  typedef struct {
    bit [5:0]  code;
    bit [11:0] seq;
    bit [59:0] detail;
    int        flit_index;
  } prediction_t;

  // ==========================================================================
  // Flit as sent on the link
  // ==========================================================================

  class flit_entry;
    int        index;
    flit_t     data;
    int        width_code;
    bit [23:0] map;
    int        beat0;
    bit        deliver;
    bit        trace_enable;
    real       lane_time [8];
    bit [7:0]  lane_seen;
    bit [7:0]  read_set;
    bit        exact;
    int        blocks_left;
    real       time_done;
    int        epoch;

    function new(int index, flit_t data, int width_code, bit [23:0] map, int beat0);
      this.index        = index;
      this.data         = data;
      this.width_code   = width_code;
      this.map          = map;
      this.beat0        = beat0;
      this.deliver      = 1;
      this.trace_enable = 1;
      this.lane_seen    = 8'h00;
      this.read_set     = 8'h00;
      this.exact        = 1;
      this.blocks_left  = 16 / width_lanes(width_code);
      this.time_done    = 0.0;
      this.epoch        = 0;
      foreach (lane_time[l])
        lane_time[l] = 0.0;
    endfunction

    // pin time of the first beat on the last lane of the read set
    function real first_time();
      real latest;
      latest = 0.0;
      for (int l = 0; l < 8; l++)
        if (read_set[l] && lane_seen[l] && lane_time[l] > latest)
          latest = lane_time[l];
      return latest;
    endfunction

    function bit settled(real now, real margin);
      return blocks_left <= 0 && now >= time_done + margin;
    endfunction
  endclass

  // ==========================================================================
  // Link disturbances with an uncertain start
  // ==========================================================================

  // LINK_ZERO: words of one lane read as zero from port beat 'start' (one of
  // first..last) up to beat 'stop'. When 'drop_first' is not negative the
  // lane may instead have overrun the others: flits after flit 'cut' (one of
  // drop_first..drop_last) and before flit 'drop_stop' are never delivered,
  // and the lane reads zero from there on. LINK_DROP: flits after 'start'
  // (one of first..last) and before flit 'stop' are never delivered.
  localparam int LINK_ZERO = 0;
  localparam int LINK_DROP = 1;
  localparam int UNKNOWN   = -1;

  typedef struct {
    int kind;
    int lane;
    int first;
    int last;
    int stop;
    int drop_first;
    int drop_last;
    int drop_stop;
  } link_event_t;

  // ==========================================================================
  // Shadow, sequence check and counters of one port (one hypothesis)
  // ==========================================================================

  class shadow_model;
    int            port;
    bit            expected_set;
    bit [11:0]     expected;
    bit            head_set;
    bit [11:0]     head;
    bit            slot_valid [SLOTS];
    flit_t         slot_data  [SLOTS];
    int unsigned   count      [COUNTERS];
    int            choice     [$];
    int            next_flit;
    prediction_t   pending    [$];
    int            unreported;

    function new(int port);
      this.port = port;
      clear();
    endfunction

    function void clear();
      expected_set = 0;
      expected     = 12'd0;
      head_set     = 0;
      head         = 12'd0;
      foreach (slot_valid[s]) begin
        slot_valid[s] = 0;
        slot_data[s]  = '0;
      end
      foreach (count[c])
        count[c] = 0;
      pending.delete();
      unreported = 0;
    endfunction

    function shadow_model copy();
      shadow_model other;
      other = new(port);
      other.expected_set = expected_set;
      other.expected     = expected;
      other.head_set     = head_set;
      other.head         = head;
      other.slot_valid   = slot_valid;
      other.slot_data    = slot_data;
      other.count        = count;
      other.choice       = choice;
      other.next_flit    = next_flit;
      other.pending      = pending;
      other.unreported   = unreported;
      return other;
    endfunction

    function void predict(bit emit, bit [5:0] code, bit [11:0] seq, bit [59:0] detail, int index);
      prediction_t p;
      if (!emit)
        return;
      p.code       = code;
      p.seq        = seq;
      p.detail     = detail;
      p.flit_index = index;
      pending.push_back(p);
    endfunction

    function void store(flit_t flit);
      int slot;
      slot = int'(flit[6:0]);
      slot_data[slot]  = flit;
      slot_valid[slot] = 1;
    endfunction

    // One delivered flit, as the port received it
    function void take(flit_t flit, int width_code, int index, bit emit);
      bit [11:0] seq;
      bit [11:0] distance;
      int        kind;
      int        slot;
      seq  = flit[11:0];
      slot = int'(seq[6:0]);

      // CRC and sequence check
      if (!flit_crc_ok(flit)) begin
        count[CNT_CRC]++;
        predict(emit, CODE_CRC, seq, {26'd0, 2'(width_code), flit[511:480]}, index);
        return;
      end
      kind     = classify(expected_set, expected, seq);
      distance = seq - expected;

      case (kind)
        KIND_NEW: begin
          count[CNT_NEW]++;
          store(flit);
          head         = seq;
          head_set     = 1;
          expected     = seq + 12'd1;
          expected_set = 1;
        end
        KIND_GAP: begin
          count[CNT_NEW]++;
          count[CNT_GAPS]++;
          if (distance >= 12'd128) begin
            foreach (slot_valid[s])
              slot_valid[s] = 0;
          end else begin
            for (int k = 0; k < int'(distance); k++)
              slot_valid[(int'(expected[6:0]) + k) % SLOTS] = 0;
          end
          store(flit);
          head         = seq;
          head_set     = 1;
          expected     = seq + 12'd1;
          expected_set = 1;
          predict(emit, CODE_GAP, seq, {48'd0, distance}, index);
        end
        default: begin
          bit [11:0] age;
          count[CNT_REPLAYS]++;
          age = head - seq;
          if (!head_set || age >= 12'd128) begin
            count[CNT_OUTSIDE]++;
            predict(emit, CODE_OUTSIDE, seq, {47'd0, head_set, head}, index);
          end else if (!slot_valid[slot]) begin
            store(flit);
            predict(emit, CODE_STORED, seq, {58'd0, 2'(width_code)}, index);
          end else if (slot_data[slot][11:0] != seq) begin
            count[CNT_OUTSIDE]++;
            predict(emit, CODE_OUTSIDE, seq, {47'd0, head_set, head}, index);
          end else begin
            bit [15:0] mask;
            for (int w = 0; w < WORDS; w++)
              mask[w] = slot_data[slot][32*w +: 32] != flit[32*w +: 32];
            if (mask == 16'd0)
              predict(emit, CODE_MATCH, seq, {58'd0, 2'(width_code)}, index);
            else begin
              count[CNT_MISMATCH]++;
              predict(emit, CODE_MISMATCH, seq, {42'd0, 2'(width_code), mask}, index);
            end
          end
        end
      endcase
    endfunction
  endclass

  // ==========================================================================
  // Record prediction of one port over all open hypotheses
  // ==========================================================================

  class port_predictor;
    int           port;
    flit_entry    log     [$];
    link_event_t  events  [$];
    shadow_model  hypo    [$];
    real          settle_ns;
    bit           final_mode;
    string        last_error;

    function new(int port);
      shadow_model first;
      this.port       = port;
      this.settle_ns  = 40.0;
      this.final_mode = 0;
      first = new(port);
      first.next_flit = 0;
      hypo.push_back(first);
    endfunction

    function flit_entry add_flit(flit_t data, int width_code, bit [23:0] map, int beat0);
      flit_entry entry;
      entry = new(log.size(), data, width_code, map, beat0);
      log.push_back(entry);
      return entry;
    endfunction

    // Every open hypothesis is split over the possible starts of the event.
    // A cut at flit c is kept as choice -1 - c.
    function void add_event(link_event_t e);
      shadow_model grown [$];
      events.push_back(e);
      foreach (hypo[h]) begin
        for (int start = e.first; start <= e.last; start++) begin
          shadow_model branch;
          branch = hypo[h].copy();
          branch.choice.push_back(start);
          grown.push_back(branch);
        end
        if (e.kind == LINK_ZERO && e.drop_first >= 0)
          for (int cut = e.drop_first; cut <= e.drop_last; cut++) begin
            shadow_model branch;
            branch = hypo[h].copy();
            branch.choice.push_back(-1 - cut);
            grown.push_back(branch);
          end
      end
      hypo = grown;
    endfunction

    // The flit as the port delivers it under one hypothesis: 1 delivered,
    // 0 dropped, 2 not known until the test names where the port realigns.
    function int receive(shadow_model h, flit_entry f, output flit_t data);
      int lanes;
      data  = f.data;
      lanes = width_lanes(f.width_code);
      if (!f.deliver)
        return 0;
      foreach (events[e]) begin
        int zero_from;
        zero_from = h.choice[e];
        if (events[e].kind == LINK_DROP) begin
          if (f.index > h.choice[e] && f.index < events[e].stop)
            return 0;
          continue;
        end
        if (h.choice[e] < 0) begin
          int cut;
          cut = -1 - h.choice[e];
          if (f.index > cut && events[e].drop_stop == UNKNOWN)
            return 2;
          if (f.index > cut && f.index < events[e].drop_stop)
            return 0;
          zero_from = f.index > cut ? 0 : events[e].stop;
        end
        for (int w = 0; w < WORDS; w++) begin
          int beat;
          beat = f.beat0 + w / lanes;
          if (map_lane(f.map, w % lanes) == events[e].lane &&
              beat >= zero_from && beat < events[e].stop)
            data[32*w +: 32] = 32'd0;
        end
      end
      return 1;
    endfunction

    // Take flit h.next_flit; 0 if it cannot be taken yet.
    function bit take_next(shadow_model h, real now);
      flit_entry f;
      flit_t     data;
      int        status;
      f = log[h.next_flit];
      if (!final_mode && !f.settled(now, settle_ns))
        return 0;
      status = receive(h, f, data);
      if (status == 2)
        return 0;
      if (status == 1)
        h.take(data, f.width_code, f.index, f.trace_enable);
      h.next_flit++;
      return 1;
    endfunction

    // Run one hypothesis over settled flits until it predicts a record.
    function bit advance(shadow_model h, real now);
      while (h.pending.size() == 0 && h.next_flit < log.size())
        if (!take_next(h, now))
          return 0;
      return h.pending.size() != 0 || final_mode;
    endfunction

    // Once every event lies behind a hypothesis, its choices no longer
    // matter, and hypotheses in the same state are merged.
    function bit events_behind(shadow_model h);
      if (h.next_flit >= log.size())
        return 0;
      foreach (events[e]) begin
        if (events[e].kind == LINK_DROP) begin
          if (h.next_flit < events[e].stop)
            return 0;
        end else begin
          if (log[h.next_flit].beat0 < events[e].stop)
            return 0;
          if (events[e].drop_first >= 0 &&
              (events[e].drop_stop == UNKNOWN || h.next_flit < events[e].drop_stop))
            return 0;
        end
      end
      return 1;
    endfunction

    function bit same_state(shadow_model a, shadow_model b);
      if (a.next_flit != b.next_flit || a.expected_set != b.expected_set ||
          a.expected != b.expected || a.head_set != b.head_set || a.head != b.head ||
          a.count != b.count || a.pending.size() != b.pending.size() ||
          a.unreported != b.unreported)
        return 0;
      foreach (a.pending[k])
        if (!same(a.pending[k], b.pending[k].code, b.pending[k].seq, b.pending[k].detail))
          return 0;
      foreach (a.slot_valid[slot])
        if (a.slot_valid[slot] != b.slot_valid[slot] ||
            (a.slot_valid[slot] && a.slot_data[slot] != b.slot_data[slot]))
          return 0;
      return 1;
    endfunction

    function void merge();
      shadow_model kept [$];
      if (hypo.size() < 2)
        return;
      foreach (hypo[h]) begin
        bit twin;
        twin = 0;
        if (events_behind(hypo[h]))
          foreach (kept[k])
            if (!twin && events_behind(kept[k]) && same_state(hypo[h], kept[k]))
              twin = 1;
        if (!twin)
          kept.push_back(hypo[h]);
      end
      hypo = kept;
    endfunction

    function bit same(prediction_t p, bit [5:0] code, bit [11:0] seq, bit [59:0] detail);
      return p.code == code && p.seq == seq && p.detail == detail;
    endfunction

    // A kept record can reach the output ahead of the loss record that
    // counts records dropped before it. Predictions that differ from the
    // record are then taken as dropped, up to 'drops' since the last loss
    // record: 1 found, 0 not decidable yet, -1 not within the limit.
    function int find(shadow_model h, real now, bit [5:0] code, bit [11:0] seq, bit [59:0] detail,
                      int drops);
      forever begin
        if (!advance(h, now))
          return 0;
        if (h.pending.size() == 0)
          return -1;
        if (same(h.pending[0], code, seq, detail))
          return 1;
        if (h.unreported >= drops)
          return -1;
        void'(h.pending.pop_front());
        h.unreported++;
      end
    endfunction

    // 1 matched, 0 not decidable yet, -1 no hypothesis predicts the record.
    // 'drops' is the count of the next loss record already on the output.
    function int match(record_t actual, real now, output prediction_t matched, input int drops = 0);
      shadow_model kept  [$];
      int          found [$];
      bit [5:0]    code;
      bit [11:0]   seq;
      bit [59:0]   detail;
      code   = record_code(actual);
      seq    = record_seq(actual);
      detail = record_detail(actual);
      foreach (hypo[h])
        if (!advance(hypo[h], now))
          return 0;
      foreach (hypo[h]) begin
        found.push_back(find(hypo[h], now, code, seq, detail, drops));
        if (found[h] == 0)
          return 0;
      end
      foreach (hypo[h])
        if (found[h] > 0) begin
          if (kept.size() == 0)
            matched = hypo[h].pending[0];
          void'(hypo[h].pending.pop_front());
          kept.push_back(hypo[h]);
        end
      if (kept.size() == 0) begin
        if (hypo[0].pending.size() != 0)
          last_error = $sformatf("expected code %02h seq %03h detail %015h (flit %0d)",
                                 hypo[0].pending[0].code, hypo[0].pending[0].seq,
                                 hypo[0].pending[0].detail, hypo[0].pending[0].flit_index);
        else
          last_error = "no record expected";
        return -1;
      end
      hypo = kept;
      merge();
      return 1;
    endfunction

    // A loss record of 'number': the records dropped since the last one.
    // Those taken as dropped ahead of kept records count first, the rest
    // are the next predictions. 1 done, 0 not decidable yet, -1 no
    // hypothesis agrees.
    function int skip(int number, real now);
      shadow_model kept [$];
      foreach (hypo[h])
        if (hypo[h].unreported <= number)
          kept.push_back(hypo[h]);
      if (kept.size() == 0) begin
        last_error = $sformatf("loss record of %0d after %0d records missing", number,
                               hypo[0].unreported);
        return -1;
      end
      hypo = kept;
      foreach (hypo[h])
        while (hypo[h].pending.size() < number - hypo[h].unreported) begin
          if (hypo[h].next_flit >= log.size()) begin
            if (final_mode)
              break;
            return 0;
          end
          if (!advance_all(hypo[h], now))
            return 0;
        end
      foreach (hypo[h]) begin
        for (int k = hypo[h].unreported; k < number && hypo[h].pending.size() != 0; k++)
          void'(hypo[h].pending.pop_front());
        hypo[h].unreported = 0;
      end
      return 1;
    endfunction

    // Run one hypothesis over the next settled flit, whatever it predicts.
    function bit advance_all(shadow_model h, real now);
      if (h.next_flit >= log.size())
        return final_mode;
      return take_next(h, now);
    endfunction

    // At quiescence: every hypothesis has taken every flit.
    function void run_all();
      foreach (hypo[h])
        while (hypo[h].next_flit < log.size())
          if (!take_next(hypo[h], 1.0e12))
            break;
    endfunction

    // Hypotheses that still expect a record, or miss records that no loss
    // record counts, are dropped; 0 if none is left.
    function bit close_records();
      shadow_model kept [$];
      run_all();
      foreach (hypo[h])
        if (hypo[h].pending.size() == 0 && hypo[h].unreported == 0)
          kept.push_back(hypo[h]);
      if (kept.size() == 0) begin
        if (hypo[0].pending.size() == 0)
          last_error = $sformatf("%0d records missing and no loss record counts them",
                                 hypo[0].unreported);
        else
          last_error = $sformatf("missing record code %02h seq %03h detail %015h (flit %0d)",
                                 hypo[0].pending[0].code, hypo[0].pending[0].seq,
                                 hypo[0].pending[0].detail, hypo[0].pending[0].flit_index);
        return 0;
      end
      hypo = kept;
      merge();
      return 1;
    endfunction

    // A counter read at quiescence; 0 if no hypothesis agrees.
    function bit check_count(int index, bit [31:0] value);
      shadow_model kept [$];
      run_all();
      foreach (hypo[h])
        if (hypo[h].count[index] == value)
          kept.push_back(hypo[h]);
      if (kept.size() == 0) begin
        last_error = $sformatf("counter %0d read %0d, model %0d", index, value,
                               hypo[0].count[index]);
        return 0;
      end
      hypo = kept;
      return 1;
    endfunction

    // a counter whose exact value the model cannot know takes the read value
    function void force_count(int index, int unsigned value);
      run_all();
      foreach (hypo[h])
        hypo[h].count[index] = value;
    endfunction

    function void clear_count(int index);
      run_all();
      foreach (hypo[h])
        hypo[h].count[index] = 0;
    endfunction

    function bit [12:0] shadow_state();
      run_all();
      return {hypo[0].head_set, hypo[0].head};
    endfunction

    // Core reset: one fresh hypothesis from flit 'first' on.
    function void restart(int first);
      shadow_model fresh;
      fresh = new(port);
      fresh.next_flit = first;
      hypo.delete();
      hypo.push_back(fresh);
      events.delete();
    endfunction
  endclass

  // ==========================================================================
  // Stamp consistency
  // ==========================================================================

  // The read of a beat follows its arrival at the pins by a fixed time within
  // one alignment, unless the reader is still working off words that waited
  // in the buffers; it never reads more than one beat a cycle. A flit's
  // stamp s, its first-beat pin time t and that fixed time c then satisfy
  // s >= floor((t + c) / period), with equality whenever s is later than one
  // cycle a beat after the previous record allows. The interval of c that
  // fits every record so far must never become empty.
  class stamp_fit;
    real    low;
    real    high;
    int     samples;
    longint last_stamp;
    int     last_beat;
    string  reason;

    function new();
      reset();
    endfunction

    function void reset();
      low     = -1.0e9;
      high    =  1.0e9;
      samples = 0;
    endfunction

    function bit add(real pin_time, longint stamp, int beat, real period, real tolerance);
      real new_high;
      new_high = (stamp + 1) * period - pin_time + tolerance;
      if (new_high < high)
        high = new_high;
      if (samples > 0) begin
        longint least;
        least = last_stamp + (beat - last_beat);
        if (stamp < least) begin
          reason = $sformatf("%0d beats read in %0d cycles", beat - last_beat, stamp - last_stamp);
          return 0;
        end
        if (stamp > least && stamp * period - pin_time - tolerance > low)
          low = stamp * period - pin_time - tolerance;
      end
      samples++;
      last_stamp = stamp;
      last_beat  = beat;
      reason     = $sformatf("read delay %0.3f to %0.3f ns", low, high);
      return low < high;
    endfunction
  endclass

endpackage
