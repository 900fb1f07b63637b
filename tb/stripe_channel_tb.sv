`timescale 1ns/1ps

module stripe_channel_tb;

`ifdef RCE_FINAL
  localparam bit FINAL_REVISION = 1;
`else
  localparam bit FINAL_REVISION = 0;
`endif

  localparam bit [2:0] SLOT_LOAD_P = 3'd0;
  localparam bit [2:0] SLOT_LOAD_Q = 3'd1;
  localparam bit [2:0] SLOT_LOAD_D = 3'd2;
  localparam bit [2:0] SLOT_DATA = 3'd3;
  localparam bit [2:0] SLOT_FLUSH = 3'd4;
  localparam bit [2:0] SLOT_READ_P = 3'd5;
  localparam bit [2:0] SLOT_READ_Q = 3'd6;

  // 512-byte strips, the smallest that a volume allows
  localparam int STRIP_BEATS = 16;
  localparam int STRIP_BYTES = 32 * STRIP_BEATS;

  // a W beat and sts_valid follow the rd_valid of their slot by this many cycles
  localparam int SLOT_LATENCY = 5;

  typedef struct {
    bit [2:0]        kind;
    bit [6:0]        beat;
    bit [255:0]      data;
    bit              err;
    bit              seg_start;
    bit              emit;
    bit              first;
    bit              rmw;
    bit [3:0]        coef;
    bit [4:0]        strb_lo;
    bit [4:0]        strb_hi;
    bit              wlast;
    bit              desc_last;
    int unsigned     gap;
    longint unsigned source;
  } slot_t;

  typedef struct {
    bit [4:0]        rot_m1;
    bit              raid6;
    bit              crc_enable;
    longint unsigned source;
    longint unsigned length;
    slot_t           slots [$];
  } descriptor_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0]  strb;
    bit         last;
  } w_beat_t;

  typedef struct {
    bit        err;
    bit [31:0] crc;
  } status_t;

  // clock and ports
  real          period_ns;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [6:0]   cmd_data = '0;
  logic         rd_valid = 1'b0;
  logic [2:0]   rd_kind = '0;
  logic [6:0]   rd_beat = '0;
  logic [255:0] rd_data = '0;
  logic         rd_err = 1'b0;
  logic         rd_seg_start = 1'b0;
  logic         rd_emit = 1'b0;
  logic         rd_first = 1'b0;
  logic         rd_rmw = 1'b0;
  logic [3:0]   rd_coef = '0;
  logic [4:0]   rd_strb_lo = '0;
  logic [4:0]   rd_strb_hi = '0;
  logic         rd_wlast = 1'b0;
  logic         rd_desc_last = 1'b0;
  logic [3:0]   scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  logic         cmd_ready;
  logic         wr_valid;
  logic [255:0] wr_data;
  logic [31:0]  wr_strb;
  logic         wr_last;
  logic         sts_valid;
  logic         sts_err;
  logic [31:0]  sts_crc;
  logic [3:0]   scan_out;

  stripe_channel dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .rd_valid     (rd_valid),
    .rd_kind      (rd_kind),
    .rd_beat      (rd_beat),
    .rd_data      (rd_data),
    .rd_err       (rd_err),
    .rd_seg_start (rd_seg_start),
    .rd_emit      (rd_emit),
    .rd_first     (rd_first),
    .rd_rmw       (rd_rmw),
    .rd_coef      (rd_coef),
    .rd_strb_lo   (rd_strb_lo),
    .rd_strb_hi   (rd_strb_hi),
    .rd_wlast     (rd_wlast),
    .rd_desc_last (rd_desc_last),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_strb      (wr_strb),
    .wr_last      (wr_last),
    .sts_valid    (sts_valid),
    .sts_err      (sts_err),
    .sts_crc      (sts_crc),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) core_clk = ~core_clk;
    end
  end

  // reporting
  int    error_count = 0;
  string first_error = "";

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  function automatic void error(string message);
    string line;
    line = $sformatf("t=%0.3f ns %s", $realtime, message);
    error_count++;
    if (error_count == 1) begin
      first_error = line;
    end
    $display("ERROR %s", line);
    if (error_count >= 12) begin
      finish_run();
    end
  endfunction

  // xorshift generator
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;
  longint unsigned data_seed = 64'h9e37_79b9_7f4a_7c15;

  function automatic longint unsigned random_value();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(random_value() % limit);
  endfunction

  function automatic bit [255:0] random_beat();
    bit [255:0] beat;
    for (int word = 0; word < 4; word++) begin
      beat[64 * word +: 64] = random_value();
    end
    return beat;
  endfunction

  // source bytes, a fixed function of the address
  function automatic bit [7:0] source_byte(longint unsigned address);
    longint unsigned mixed;
    mixed = (address + data_seed) * 64'hbf58_476d_1ce4_e5b9;
    mixed ^= mixed >> 31;
    mixed *= 64'h94d0_49bb_1331_11eb;
    mixed ^= mixed >> 29;
    return mixed[7:0];
  endfunction

  function automatic bit [255:0] source_beat(longint unsigned beat_address);
    bit [255:0] beat;
    for (int b = 0; b < 32; b++) begin
      beat[8 * b +: 8] = source_byte(32 * beat_address + b);
    end
    return beat;
  endfunction

  // CRC-32C, reflected, initial value and final xor all ones
  function automatic bit [31:0] crc32c_byte(bit [31:0] crc, bit [7:0] data);
    crc ^= {24'h0, data};
    for (int k = 0; k < 8; k++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'h82f6_3b78) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc32c_text(string text);
    bit [31:0] crc;
    crc = 32'hffff_ffff;
    for (int index = 0; index < text.len(); index++) begin
      crc = crc32c_byte(crc, text[index]);
    end
    return ~crc;
  endfunction

  function automatic bit [31:0] source_crc(longint unsigned source, longint unsigned length);
    bit [31:0] crc;
    crc = 32'hffff_ffff;
    for (longint unsigned offset = 0; offset < length; offset++) begin
      crc = crc32c_byte(crc, source_byte(source + offset));
    end
    return ~crc;
  endfunction

  // GF(2^8) with polynomial 0x11D, bytewise
  function automatic bit [255:0] times_power_of_two(bit [255:0] value, int unsigned power);
    for (int b = 0; b < 32; b++) begin
      bit [7:0] lane;
      lane = value[8 * b +: 8];
      repeat (power) begin
        lane = {lane[6:0], 1'b0} ^ (lane[7] ? 8'h1d : 8'h00);
      end
      value[8 * b +: 8] = lane;
    end
    return value;
  endfunction

  function automatic bit [31:0] strobe_mask(bit [4:0] low, bit [4:0] high);
    bit [31:0] mask;
    for (int b = 0; b < 32; b++) begin
      mask[b] = b >= low && b <= high;
    end
    return mask;
  endfunction

  function automatic bit [255:0] byte_mask(bit [31:0] strobes);
    bit [255:0] mask;
    for (int b = 0; b < 32; b++) begin
      mask[8 * b +: 8] = {8{strobes[b]}};
    end
    return mask;
  endfunction

  // channel model, from the slot rules of the port
  bit [255:0] model_p [128];
  bit [255:0] model_q [128];
  bit [255:0] model_d [128];
  bit         bad_p [128];
  bit         bad_q [128];
  bit         bad_d [128];
  bit [255:0] carry;
  bit         carry_err;
  bit [31:0]  running_crc;
  bit         status_err;

  // expectations by cycle, counted in core_clk edges
  longint unsigned cycle = 0;
  w_beat_t         expected_w [longint unsigned];
  status_t         expected_status [longint unsigned];
  longint unsigned handshake_edge [$];
  bit              held = 0;
  bit              crc_zero = 0;
  longint unsigned reset_edge = 1;
  longint unsigned reset_end = 64'hffff_ffff_ffff_ffff;
  int unsigned     beats_seen = 0;
  int unsigned     statuses_seen = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void start_descriptor();
    running_crc = 32'hffff_ffff;
    status_err = 0;
  endfunction

  // apply a slot that is sampled at edge cycle + 1
  function automatic void model_slot(bit [4:0] rot_m1, bit raid6, bit crc_enable, longint unsigned source,
                                      longint unsigned length, slot_t slot);
    bit [255:0] current;
    bit         current_err;
    bit [255:0] beat;
    bit [31:0]  strobes;
    bit [255:0] delta;
    bit         from_carry;
    bit         from_current;
    bit         bad;
    int unsigned rot;
    w_beat_t    w;
    longint unsigned key;
    key = cycle + SLOT_LATENCY;
    rot = int'(rot_m1) + 1;
    status_err |= slot.err;

    case (slot.kind)
      SLOT_LOAD_P: begin
        model_p[slot.beat] = slot.data;
        bad_p[slot.beat] = slot.err;
      end
      SLOT_LOAD_Q: begin
        model_q[slot.beat] = slot.data;
        bad_q[slot.beat] = slot.err;
      end
      SLOT_LOAD_D: begin
        model_d[slot.beat] = slot.data;
        bad_d[slot.beat] = slot.err;
      end
      SLOT_DATA, SLOT_FLUSH: begin
        current = slot.kind == SLOT_FLUSH ? 256'h0 : slot.data;
        current_err = slot.kind == SLOT_DATA && slot.err;
        if (slot.seg_start) begin
          carry = 256'h0;
          carry_err = 0;
        end
        beat = 256'({current, carry} >> (8 * rot));
        if (slot.kind == SLOT_FLUSH || slot.emit) begin
          strobes = strobe_mask(slot.strb_lo, slot.strb_hi);
          from_carry = 0;
          from_current = 0;
          for (int b = 0; b < 32; b++) begin
            if (strobes[b]) begin
              if (b + rot < 32) begin
                from_carry = 1;
              end else begin
                from_current = 1;
              end
              if (beat[8 * b +: 8] != source_byte(slot.source + b)) begin
                error($sformatf("bench: slot stream puts %02h in byte %0d, source byte %0d holds %02h",
                                beat[8 * b +: 8], b, slot.source + b, source_byte(slot.source + b)));
              end
              running_crc = crc32c_byte(running_crc, beat[8 * b +: 8]);
            end
          end

          if (slot.rmw) begin
            bad = (from_carry && carry_err) || (from_current && current_err) ||
                  bad_d[slot.beat] || bad_p[slot.beat] || (raid6 && bad_q[slot.beat]);
            delta = (beat ^ model_d[slot.beat]) & byte_mask(strobes);
            if (bad) begin
              delta = 256'h0;
              strobes = 32'h0;
            end
            model_p[slot.beat] ^= delta;
            if (raid6) begin
              model_q[slot.beat] ^= times_power_of_two(delta, slot.coef);
            end
          end else begin
            delta = beat & byte_mask(strobes);
            if (slot.first) begin
              model_p[slot.beat] = delta;
              bad_p[slot.beat] = 0;
            end else begin
              model_p[slot.beat] ^= delta;
            end
            if (raid6) begin
              if (slot.first) begin
                model_q[slot.beat] = times_power_of_two(delta, slot.coef);
                bad_q[slot.beat] = 0;
              end else begin
                model_q[slot.beat] ^= times_power_of_two(delta, slot.coef);
              end
            end
          end
          w.data = beat;
          w.strb = strobes;
          w.last = slot.wlast;
          expected_w[key] = w;
        end
        if (slot.kind == SLOT_DATA) begin
          carry = current;
          carry_err = current_err;
        end
      end
      SLOT_READ_P, SLOT_READ_Q: begin
        w.data = slot.kind == SLOT_READ_P ? model_p[slot.beat] : model_q[slot.beat];
        bad = slot.kind == SLOT_READ_P ? bad_p[slot.beat] : bad_q[slot.beat];
        w.strb = bad ? 32'h0 : 32'hffff_ffff;
        w.last = slot.wlast;
        expected_w[key] = w;
      end
      default: begin
        error($sformatf("bench: slot kind %0d", slot.kind));
      end
    endcase

    if (slot.desc_last) begin
      expected_status[key] = '{err: status_err,
                               crc: FINAL_REVISION && crc_enable ? ~running_crc : 32'h0};
      if (~running_crc != source_crc(source, length)) begin
        error($sformatf("bench: emitted bytes give CRC %08h, the source range %08h",
                        ~running_crc, source_crc(source, length)));
      end
    end
  endfunction

  // output checks, once per cycle on the values after edge cycle; between edges r and r + 1 the outputs
  // are not judged
  always @(negedge core_clk) begin
    if (cycle <= 1 || cycle == reset_edge) begin
    end else if (cycle > reset_edge && cycle <= reset_end) begin
      held = 0;
      crc_zero = 1;
      if (cmd_ready || sts_valid || wr_valid || sts_crc != 0) begin
        error($sformatf("reset: cmd_ready %0d sts_valid %0d wr_valid %0d sts_crc %08h at edge %0d of the reset (r = %0d)",
                        cmd_ready, sts_valid, wr_valid, sts_crc, cycle, reset_edge));
      end
    end else begin
      if (handshake_edge.size() != 0 && handshake_edge[0] == cycle) begin
        void'(handshake_edge.pop_front());
        held = 1;
        crc_zero = 0;
      end

      if (expected_status.exists(cycle)) begin
        status_t status;
        status = expected_status[cycle];
        expected_status.delete(cycle);
        statuses_seen++;
        held = 0;
        if (!sts_valid) begin
          error($sformatf("sts_valid low, expected %0d cycles after rd_desc_last", SLOT_LATENCY));
        end else if (sts_err != status.err || sts_crc != status.crc) begin
          error($sformatf("status: sts_err %0d sts_crc %08h, expected %0d and %08h",
                          sts_err, sts_crc, status.err, status.crc));
        end
      end else if (sts_valid) begin
        error("sts_valid high with no descriptor ending");
      end

      if (cmd_ready != !held) begin
        error($sformatf("cmd_ready %0d, expected %0d from the descriptors taken and ended", cmd_ready, !held));
      end

      if (crc_zero && sts_crc != 0) begin
        error($sformatf("sts_crc %08h after the reset, before the next cmd_ handshake", sts_crc));
      end

      if (expected_w.exists(cycle)) begin
        w_beat_t w;
        w = expected_w[cycle];
        expected_w.delete(cycle);
        beats_seen++;
        if (!wr_valid) begin
          error($sformatf("wr_valid low, expected %0d cycles after its slot", SLOT_LATENCY));
        end else if (wr_strb != w.strb || wr_last != w.last || ((wr_data ^ w.data) & byte_mask(w.strb)) != 0) begin
          error($sformatf("W beat: strb %08h last %0d data %064h, expected strb %08h last %0d data %064h",
                          wr_strb, wr_last, wr_data, w.strb, w.last, w.data));
        end
      end else if (wr_valid) begin
        error("wr_valid high with no slot behind it");
      end
    end
  end

  // stimulus between slots, which qualify nothing
  task automatic idle_slot();
    rd_valid = 1'b0;
    rd_kind = 3'(random_below(8));
    rd_beat = 7'(random_below(128));
    rd_data = random_beat();
    rd_err = 1'(random_below(2));
    rd_seg_start = 1'(random_below(2));
    rd_emit = 1'(random_below(2));
    rd_first = 1'(random_below(2));
    rd_rmw = 1'(random_below(2));
    rd_coef = 4'(random_below(16));
    rd_strb_lo = 5'(random_below(32));
    rd_strb_hi = 5'(random_below(32));
    rd_wlast = 1'(random_below(2));
    rd_desc_last = 1'(random_below(2));
  endtask

  task automatic idle_command();
    cmd_valid = 1'b0;
    cmd_data = 7'(random_below(128));
  endtask

  task automatic drive_slot(slot_t slot);
    rd_valid = 1'b1;
    rd_kind = slot.kind;
    rd_beat = slot.beat;
    rd_data = slot.data;
    rd_err = slot.err;
    rd_seg_start = slot.seg_start;
    rd_emit = slot.emit;
    rd_first = slot.first;
    rd_rmw = slot.rmw;
    rd_coef = slot.coef;
    rd_strb_lo = slot.strb_lo;
    rd_strb_hi = slot.strb_hi;
    rd_wlast = slot.wlast;
    rd_desc_last = slot.desc_last;
  endtask

  // slot stream of a copy, as the top plans it
  function automatic slot_t new_slot(bit [2:0] kind, int unsigned beat);
    slot_t slot;
    slot = '{default: 0};
    slot.kind = kind;
    slot.beat = 7'(beat);
    slot.data = random_beat();
    slot.gap = random_below(4) == 0 ? random_below(3) : 0;
    return slot;
  endfunction

  // L bytes from source address to byte offset of a destination strip
  function automatic void add_segment(ref descriptor_t descriptor, input longint unsigned source, input int unsigned offset,
                                      input int unsigned length, input bit first, input bit rmw, input int unsigned coef);
    int unsigned source_offset;
    int unsigned destination_offset;
    int unsigned source_slots;
    int unsigned destination_beats;
    int unsigned silent;
    int unsigned emitted;
    slot_t slot;
    source_offset = int'(source % 32);
    destination_offset = offset % 32;
    source_slots = (source_offset + length + 31) / 32;
    destination_beats = (destination_offset + length + 31) / 32;
    silent = source_offset > destination_offset ? 1 : 0;
    emitted = 0;
    for (int unsigned index = 0; index < source_slots + 1; index++) begin
      if (index == source_slots && emitted == destination_beats) begin
        break;
      end
      slot = new_slot(index == source_slots ? SLOT_FLUSH : SLOT_DATA, offset / 32 + emitted);
      if (slot.kind == SLOT_DATA) begin
        slot.data = source_beat(source / 32 + index);
      end
      slot.seg_start = index == 0;
      slot.emit = index >= silent;
      slot.first = first;
      slot.rmw = rmw;
      slot.coef = 4'(coef);
      if (slot.emit) begin
        slot.strb_lo = emitted == 0 ? 5'(destination_offset) : 5'd0;
        slot.strb_hi = emitted == destination_beats - 1 ? 5'((destination_offset + length - 1) % 32) : 5'd31;
        slot.wlast = emitted == destination_beats - 1;
        slot.source = source + 32 * emitted - destination_offset;
        emitted++;
      end
      if (descriptor.raid6 && slot.emit) begin
        slot.gap = slot.gap < 1 ? 1 : slot.gap;
      end
      descriptor.slots.push_back(slot);
    end
    if (emitted != destination_beats) begin
      error($sformatf("bench: segment of %0d bytes from offset %0d to %0d emits %0d of %0d beats",
                      length, source_offset, destination_offset, emitted, destination_beats));
    end
  endfunction

  function automatic void add_readout(ref descriptor_t descriptor, input int unsigned low, input int unsigned high);
    slot_t slot;
    for (int unsigned parity = 0; parity < (descriptor.raid6 ? 2 : 1); parity++) begin
      for (int unsigned beat = low; beat <= high; beat++) begin
        slot = new_slot(parity == 0 ? SLOT_READ_P : SLOT_READ_Q, beat);
        slot.wlast = beat == high || beat % 8 == 7;
        descriptor.slots.push_back(slot);
      end
    end
  endfunction

  // one destination stripe, bytes [low, high) of it, from source onwards
  function automatic void add_step(ref descriptor_t descriptor, input int unsigned strips, input longint unsigned source,
                                   input int unsigned low, input int unsigned high);
    bit          rmw;
    int unsigned start;
    int unsigned finish;
    slot_t       slot;
    rmw = low != 0 || high != strips * STRIP_BYTES;
    if (rmw) begin
      for (int unsigned beat = 0; beat < STRIP_BEATS; beat++) begin
        descriptor.slots.push_back(new_slot(SLOT_LOAD_P, beat));
      end
      if (descriptor.raid6) begin
        for (int unsigned beat = 0; beat < STRIP_BEATS; beat++) begin
          descriptor.slots.push_back(new_slot(SLOT_LOAD_Q, beat));
        end
      end
    end
    for (int unsigned strip = low / STRIP_BYTES; strip <= (high - 1) / STRIP_BYTES; strip++) begin
      start = low > strip * STRIP_BYTES ? low - strip * STRIP_BYTES : 0;
      finish = high < (strip + 1) * STRIP_BYTES ? high - strip * STRIP_BYTES : STRIP_BYTES;
      if (rmw) begin
        for (int unsigned beat = 0; beat < STRIP_BEATS; beat++) begin
          descriptor.slots.push_back(new_slot(SLOT_LOAD_D, beat));
        end
      end
      add_segment(descriptor, source, start, finish - start, !rmw && strip == 0, rmw, strip);
      source += finish - start;
    end
    // The readout of a read-modify-write starts at least 2 cycles after its last emitting slot. Every
    // readout is a whole strip, so the last slot comes at least 16 slots after the last emitting one.
    if (rmw) begin
      slot = descriptor.slots.pop_back();
      slot.gap = slot.gap < 1 ? 1 : slot.gap;
      descriptor.slots.push_back(slot);
    end
    add_readout(descriptor, 0, STRIP_BEATS - 1);
  endfunction

  function automatic descriptor_t make_descriptor(bit raid6, int unsigned strips, longint unsigned source,
                                                  int unsigned destination, int unsigned length, bit crc_enable);
    descriptor_t descriptor;
    int unsigned stripe_bytes;
    int unsigned low;
    int unsigned high;
    longint unsigned remaining;
    slot_t slot;
    stripe_bytes = strips * STRIP_BYTES;
    descriptor.raid6 = raid6;
    descriptor.crc_enable = crc_enable;
    descriptor.source = source;
    descriptor.length = length;
    descriptor.rot_m1 = 5'((int'(source % 32) - int'(destination % 32) - 1 + 64) % 32);
    remaining = length;
    low = destination % stripe_bytes;
    while (remaining != 0) begin
      high = low + remaining > stripe_bytes ? stripe_bytes : low + int'(remaining);
      add_step(descriptor, strips, source, low, high);
      source += high - low;
      remaining -= high - low;
      low = 0;
    end
    slot = descriptor.slots.pop_back();
    slot.desc_last = 1;
    descriptor.slots.push_back(slot);
    return descriptor;
  endfunction

  function automatic void add_error(ref descriptor_t descriptor);
    int unsigned index;
    for (int attempt = 0; attempt < 100; attempt++) begin
      index = random_below(descriptor.slots.size());
      if (descriptor.slots[index].kind inside {SLOT_LOAD_P, SLOT_LOAD_D, SLOT_DATA}) begin
        descriptor.slots[index].err = 1;
        return;
      end
    end
  endfunction

  function automatic descriptor_t random_descriptor();
    bit          raid6;
    int unsigned strips;
    int unsigned stripe_bytes;
    int unsigned destination;
    int unsigned length;
    descriptor_t descriptor;
    raid6 = 1'(random_below(2));
    strips = 2 + random_below(2);
    stripe_bytes = strips * STRIP_BYTES;
    case (random_below(5))
      0: begin
        destination = 0;
        length = stripe_bytes;
      end
      1: begin
        destination = random_below(stripe_bytes);
        length = 1 + random_below(32 - destination % 32);
      end
      2: begin
        destination = random_below(stripe_bytes);
        length = 1 + random_below(stripe_bytes - destination);
      end
      default: begin
        destination = random_below(stripe_bytes);
        length = stripe_bytes - destination + random_below(stripe_bytes + 1) + (random_below(2) == 0 ? stripe_bytes : 0);
      end
    endcase
    descriptor = make_descriptor(raid6, strips, 4096 + random_below(1 << 20), destination, length,
                                 1'(random_below(4) != 0));
    if (random_below(4) == 0) begin
      add_error(descriptor);
    end
    return descriptor;
  endfunction

  // descriptor setup; the command is held until cmd_ready, as a valid/ready source does
  task automatic send_command(descriptor_t descriptor);
    cmd_valid = 1'b1;
    cmd_data = {descriptor.crc_enable, descriptor.raid6, descriptor.rot_m1};
    while (!cmd_ready) begin
      @(negedge core_clk);
    end
    handshake_edge.push_back(cycle + 1);
    @(negedge core_clk);
    idle_command();
  endtask

  task automatic send_slots(descriptor_t descriptor, int unsigned count);
    start_descriptor();
    foreach (descriptor.slots[index]) begin
      if (index >= count) begin
        break;
      end
      drive_slot(descriptor.slots[index]);
      model_slot(descriptor.rot_m1, descriptor.raid6, descriptor.crc_enable, descriptor.source, descriptor.length,
                 descriptor.slots[index]);
      @(negedge core_clk);
      idle_slot();
      repeat (descriptor.slots[index].gap) begin
        @(negedge core_clk);
      end
    end
  endtask

  task automatic wait_idle();
    for (int count = 0; count < 100 && (expected_w.size() != 0 || expected_status.size() != 0); count++) begin
      @(negedge core_clk);
    end
    @(negedge core_clk);
  endtask

  // Commands run ahead of the slots: the next descriptor's command may be raised while the channel still
  // holds the previous one, and waits for cmd_ready.
  task automatic run_descriptors(descriptor_t descriptors [$]);
    int unsigned accepted;
    accepted = 0;
    fork
      begin
        foreach (descriptors[index]) begin
          send_command(descriptors[index]);
          accepted++;
          repeat (random_below(2) == 0 ? random_below(40) : 0) begin
            @(negedge core_clk);
          end
        end
      end
      begin
        foreach (descriptors[index]) begin
          while (accepted <= index) begin
            @(negedge core_clk);
          end
          send_slots(descriptors[index], descriptors[index].slots.size());
        end
      end
    join
    wait_idle();
  endtask

  task automatic run_one(descriptor_t descriptor);
    descriptor_t descriptors [$];
    descriptors.push_back(descriptor);
    run_descriptors(descriptors);
  endtask

  // Drive core_rst_n low for length edges from the next one. Expectations from edge r on are dropped, and
  // the top drops its side of the port with the channel's.
  task automatic core_reset(int unsigned length, bit command_at_second_edge);
    core_rst_n = 1'b0;
    reset_edge = cycle + 1;
    reset_end = 64'hffff_ffff_ffff_ffff;
    for (longint unsigned key = reset_edge; key < reset_edge + SLOT_LATENCY; key++) begin
      expected_w.delete(key);
      expected_status.delete(key);
    end
    handshake_edge.delete();
    idle_slot();
    idle_command();
    @(negedge core_clk);
    if (command_at_second_edge) begin
      cmd_valid = 1'b1;
    end
    repeat (length - 1) begin
      @(negedge core_clk);
      idle_command();
    end
    core_rst_n = 1'b1;
    reset_end = cycle + 1;
    @(negedge core_clk);
    idle_command();
  endtask

  task automatic run_random(int unsigned count);
    descriptor_t descriptors [$];
    for (int index = 0; index < count; index++) begin
      descriptors.push_back(random_descriptor());
    end
    run_descriptors(descriptors);
  endtask

  task automatic run_resets();
    descriptor_t descriptor;

    // mid-descriptor, long, then a command at the first edge that allows one
    descriptor = make_descriptor(1, 3, 8192 + 7, 100, 3 * STRIP_BYTES, 1);
    send_command(descriptor);
    send_slots(descriptor, descriptor.slots.size() / 2);
    core_reset(6, 0);
    run_one(make_descriptor(0, 2, 8192 + 30, 2 * STRIP_BYTES - 40, 200, 1));

    // shortest reset in mid-descriptor
    descriptor = make_descriptor(0, 3, 40000 + 3, 0, 3 * STRIP_BYTES, 1);
    send_command(descriptor);
    send_slots(descriptor, 20);
    core_reset(1, 0);
    run_one(make_descriptor(1, 2, 40000 + 17, 2 * STRIP_BYTES, 2 * STRIP_BYTES, 1));

    // shortest reset while idle, with a command at edge r + 1 that is discarded
    repeat (5) begin
      @(negedge core_clk);
    end
    core_reset(1, 1);
    run_one(make_descriptor(1, 2, 1024 + 5, 2 * STRIP_BYTES + 29, 9, 1));

    // reset between the last slot and sts_valid, then the enable clear
    descriptor = make_descriptor(1, 2, 60000 + 11, 64, 300, 1);
    send_command(descriptor);
    send_slots(descriptor, descriptor.slots.size());
    @(negedge core_clk);
    core_reset(3, 0);
    run_one(make_descriptor(0, 3, 60000 + 11, 64, 300, 0));
    run_random(6);
  endtask

  // dispatch
  initial begin
    string test;
    longint unsigned seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "descriptors";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int index = 0; index < test.len(); index++) begin
      seed = seed * 131 + test[index];
    end
    random_state ^= seed * 64'h9e37_79b9_7f4a_7c15;
    data_seed ^= seed * 64'hc2b2_ae3d_27d4_eb4f;
    $display("revision %s, test %s", FINAL_REVISION ? "final" : "base", test);

    if (crc32c_text("123456789") != 32'he306_9283) begin
      error($sformatf("bench: CRC-32C check value %08h, expected e3069283", crc32c_text("123456789")));
    end

    idle_slot();
    idle_command();
    repeat (4) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    reset_end = cycle + 1;
    repeat (3) begin
      @(negedge core_clk);
    end

    case (test)
      "descriptors": begin
        run_one(make_descriptor(0, 2, 1024 + 5, 0, 9, 1));
        run_one(make_descriptor(1, 2, 1024 + 5, STRIP_BYTES - 4, 9, 1));
        run_random(40);
      end
      "resets": run_resets();
      default: error($sformatf("unknown test %s", test));
    endcase
    if (expected_w.size() != 0 || expected_status.size() != 0) begin
      error($sformatf("%0d W beats and %0d statuses never came", expected_w.size(), expected_status.size()));
    end
    $display("%0d W beats and %0d statuses checked", beats_seen, statuses_seen);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

  // watchdog
  initial begin
    #(400000.0);
    error("watchdog: run not finished after 400 us");
    finish_run();
  end

endmodule
