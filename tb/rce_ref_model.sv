`timescale 1ns/1ps

package rce_ref_model;

  typedef bit [255:0] beat_t;
  typedef bit [34:0] beat_address_t;

  typedef struct {
    bit              valid;
    bit              raid6;
    bit              crc_enable;
    int unsigned     disks;
    int unsigned     strip_log2;
    int unsigned     stride_log2;
    bit [39:0]       base;
    longint unsigned stripes;
  } volume_t;

  typedef struct {
    bit [3:0]  opcode;
    bit [7:0]  tag;
    bit [5:0]  volume;
    bit [31:0] length;
    bit [39:0] source;
    bit [39:0] destination;
  } descriptor_t;

  typedef struct {
    bit [7:0]  tag;
    bit [3:0]  status;
    bit [31:0] crc;
  } completion_t;

  // one accepted descriptor, as the latency check sees it
  typedef struct {
    descriptor_t     descriptor;
    volume_t         volume;
    bit [3:0]        status;
    longint unsigned accepted;
    longint unsigned completed;
    bit              done;
  } history_t;

  typedef struct {
    longint unsigned cycle;
    beat_address_t   address;
  } read_beat_t;

  typedef struct {
    longint unsigned cycle;
    beat_address_t   address;
    bit              placed;
  } write_beat_t;

  // one AW burst, with the cycles of its AW and B handshakes
  typedef struct {
    longint unsigned address_cycle;
    beat_address_t   start;
    int unsigned     beats;
    bit              answered;
    longint unsigned response_cycle;
  } write_burst_log_t;

  // AWREADY of the subordinate: drawn at random, registered from the WVALID of the cycle before,
  // or raised only once a W beat has been taken ahead of its address
  typedef enum {AW_RANDOM, AW_AFTER_WVALID, AW_AFTER_DATA} address_rule_t;

  localparam int STATUS_OK = 0;
  localparam int STATUS_BAD_OPCODE = 1;
  localparam int STATUS_BAD_VOLUME = 2;
  localparam int STATUS_RANGE = 3;
  localparam int STATUS_OVERLAP = 4;
  localparam int STATUS_READ_ERROR = 5;
  localparam int STATUS_WRITE_ERROR = 6;
  localparam int STATUS_PROTOCOL = 7;

  // W beat of a written-through data beat, counted in core_clk edges from its R handshake
  localparam int WRITE_THROUGH_EDGES = 9;

  // revision under test, from the define that selects the design's revision
`ifdef RCE_FINAL
  localparam bit FINAL_REVISION = 1;
`else
  localparam bit FINAL_REVISION = 0;
`endif

  // the DRAM as the design sees it, and as the in-order model expects it
  beat_t dram [beat_address_t];
  beat_t expected [beat_address_t];

  // injected responses, by beat address (2 = SLVERR, 3 = DECERR)
  bit [1:0] read_error [beat_address_t];
  bit [1:0] write_error [beat_address_t];

  // R beats returned out of protocol, by beat address (1 = nonzero ID, 2 = rlast inverted)
  bit [1:0] protocol_error [beat_address_t];

  // volume table as firmware programmed it
  volume_t volumes [64];

  // activity logs of the AXI port
  read_beat_t  read_log [$];
  write_beat_t write_log [$];
  int unsigned write_placed;
  write_burst_log_t burst_log [$];
  bit          stall_log [longint unsigned];
  history_t    history [$];
  int unsigned history_completed;
  longint unsigned first_read_to_write;
  longint unsigned longest_read_to_write;

  int    error_count;
  string first_error;
  longint unsigned data_seed;

  function automatic void clear_state();
    error_count = 0;
    first_error = "";
    data_seed = 64'h9e37_79b9_7f4a_7c15;
    dram.delete();
    expected.delete();
    read_error.delete();
    write_error.delete();
    protocol_error.delete();
    clear_logs();
    for (int index = 0; index < 64; index++) begin
      volumes[index] = '{default: 0};
    end
  endfunction

  function automatic void clear_logs();
    read_log.delete();
    write_log.delete();
    write_placed = 0;
    burst_log.delete();
    stall_log.delete();
    history.delete();
    history_completed = 0;
  endfunction

  // reporting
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

  // xorshift generators: one for data and test structure, one for port timing
  function automatic longint unsigned next_random(ref longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic longint unsigned random_data();
    return next_random(data_seed);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return int'(next_random(data_seed) % limit);
  endfunction

  // each port model draws from its own generator, so its timing does not depend on evaluation order
  function automatic bit chance(ref longint unsigned state, input int unsigned percent);
    return (next_random(state) % 100) < 64'(percent);
  endfunction

  function automatic int unsigned between(ref longint unsigned state, input int unsigned low, input int unsigned high);
    return low + int'(next_random(state) % 64'(high - low + 1));
  endfunction

  function automatic beat_t random_beat();
    beat_t value;
    for (int word = 0; word < 4; word++) begin
      value[64*word +: 64] = random_data();
    end
    return value;
  endfunction

  // GF(2^8), polynomial 0x11D, bytewise over a beat
  function automatic beat_t gf_double(beat_t value);
    beat_t high;
    beat_t low_mask;
    high = (value >> 7) & {32{8'h01}};
    low_mask = {32{8'hfe}};
    return ((value << 1) & low_mask) ^ high ^ (high << 2) ^ (high << 3) ^ (high << 4);
  endfunction

  function automatic bit [7:0] gf_power_of_two(int exponent);
    beat_t value;
    value = 256'h1;
    for (int step = 0; step < exponent; step++) begin
      value = gf_double(value);
    end
    return value[7:0];
  endfunction

  // CRC-32C, reflected, initial value and final xor all ones
  function automatic bit [31:0] crc32c_byte(bit [31:0] crc, bit [7:0] data);
    crc ^= {24'h0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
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

  // volume entry format
  function automatic bit [255:0] encode_volume(volume_t volume, bit [255:0] reserved);
    bit [255:0] entry;
    entry = reserved;
    entry[0] = volume.valid;
    entry[1] = volume.raid6;
    entry[2] = volume.crc_enable;
    entry[7:3] = reserved[7:3];
    entry[12:8] = volume.disks[4:0];
    entry[19:16] = volume.strip_log2[3:0];
    entry[29:24] = volume.stride_log2[5:0];
    entry[79:40] = volume.base;
    entry[127:96] = volume.stripes[31:0];
    return entry;
  endfunction

  function automatic volume_t decode_volume(bit [255:0] entry);
    volume_t volume;
    volume.valid = entry[0];
    volume.raid6 = entry[1];
    volume.crc_enable = entry[2];
    volume.disks = entry[12:8];
    volume.strip_log2 = entry[19:16];
    volume.stride_log2 = entry[29:24];
    volume.base = entry[79:40];
    volume.stripes = entry[127:96];
    return volume;
  endfunction

  function automatic bit [255:0] encode_descriptor(descriptor_t descriptor, bit [255:0] reserved);
    bit [255:0] data;
    data = reserved;
    data[3:0] = descriptor.opcode;
    data[15:8] = descriptor.tag;
    data[21:16] = descriptor.volume;
    data[63:32] = descriptor.length;
    data[103:64] = descriptor.source;
    data[167:128] = descriptor.destination;
    return data;
  endfunction

  // mapping
  function automatic int unsigned data_strips(volume_t volume);
    return volume.raid6 ? volume.disks - 2 : volume.disks - 1;
  endfunction

  function automatic longint unsigned strip_bytes(volume_t volume);
    return 64'd1 << volume.strip_log2;
  endfunction

  function automatic longint unsigned stripe_bytes(volume_t volume);
    return strip_bytes(volume) * data_strips(volume);
  endfunction

  function automatic longint unsigned volume_bytes(volume_t volume);
    return stripe_bytes(volume) * volume.stripes;
  endfunction

  function automatic int unsigned parity_disk(volume_t volume, longint unsigned stripe);
    return (volume.disks - 1) - int'(stripe % volume.disks);
  endfunction

  function automatic bit [39:0] strip_address(volume_t volume, int unsigned disk, longint unsigned stripe);
    longint unsigned address;
    address = longint'(volume.base) + (longint'(disk) << volume.stride_log2) + stripe * strip_bytes(volume);
    return address[39:0];
  endfunction

  function automatic int unsigned data_disk(volume_t volume, longint unsigned stripe, int unsigned index);
    return (parity_disk(volume, stripe) + 1 + (volume.raid6 ? 1 : 0) + index) % volume.disks;
  endfunction

  function automatic bit [39:0] data_address(volume_t volume, longint unsigned logical);
    longint unsigned strip;
    longint unsigned stripe;
    int unsigned     index;
    longint unsigned offset;
    strip = logical >> volume.strip_log2;
    offset = logical & (strip_bytes(volume) - 1);
    stripe = strip / data_strips(volume);
    index = int'(strip % data_strips(volume));
    return strip_address(volume, data_disk(volume, stripe, index), stripe) + offset[39:0];
  endfunction

  function automatic bit [39:0] parity_address(volume_t volume, longint unsigned stripe, bit q, longint unsigned offset);
    int unsigned disk;
    disk = parity_disk(volume, stripe);
    if (q) begin
      disk = (disk + 1) % volume.disks;
    end
    return strip_address(volume, disk, stripe) + offset[39:0];
  endfunction

  // where a DRAM address lies in a volume: 0 outside, 1 data (with its logical address), 2 P, 3 Q
  function automatic int classify(volume_t volume, bit [39:0] address, output longint unsigned logical);
    longint unsigned relative;
    longint unsigned disk;
    longint unsigned disk_offset;
    longint unsigned stripe;
    longint unsigned offset;
    int unsigned     parity;
    int unsigned     index;
    logical = 0;
    if (address < volume.base) begin
      return 0;
    end
    relative = longint'(address - volume.base);
    disk = relative >> volume.stride_log2;
    disk_offset = relative & ((64'd1 << volume.stride_log2) - 1);
    stripe = disk_offset >> volume.strip_log2;
    offset = disk_offset & (strip_bytes(volume) - 1);
    if (disk >= volume.disks || stripe >= volume.stripes) begin
      return 0;
    end
    parity = parity_disk(volume, stripe);
    if (disk == parity) begin
      return 2;
    end
    if (volume.raid6 && disk == (parity + 1) % volume.disks) begin
      return 3;
    end
    index = (int'(disk) + 2 * volume.disks - parity - 1 - (volume.raid6 ? 1 : 0)) % volume.disks;
    logical = (stripe * data_strips(volume) + index) * strip_bytes(volume) + offset;
    return 1;
  endfunction

  function automatic beat_address_t beat_of(bit [39:0] address);
    return address[39:5];
  endfunction

  // parity of one stripe, from the data strips of a memory
  function automatic void stripe_parity(volume_t volume, longint unsigned stripe, int unsigned beat,
                                        bit use_dram, output beat_t p, output beat_t q);
    beat_t data;
    beat_address_t address;
    p = '0;
    q = '0;
    for (int index = data_strips(volume) - 1; index >= 0; index--) begin
      address = beat_of(strip_address(volume, data_disk(volume, stripe, index), stripe) + 40'(beat * 32));
      data = use_dram ? dram[address] : expected[address];
      p ^= data;
      q = gf_double(q) ^ data;
    end
  endfunction

  function automatic void write_both(beat_address_t address, beat_t value);
    dram[address] = value;
    expected[address] = value;
  endfunction

  // random data strips with consistent P and Q, in both memories
  function automatic void fill_volume(volume_t volume);
    beat_t p;
    beat_t q;
    int unsigned beats;
    beats = strip_bytes(volume) / 32;
    for (longint unsigned stripe = 0; stripe < volume.stripes; stripe++) begin
      for (int unsigned beat = 0; beat < beats; beat++) begin
        for (int unsigned index = 0; index < data_strips(volume); index++) begin
          write_both(beat_of(strip_address(volume, data_disk(volume, stripe, index), stripe) + 40'(beat * 32)),
                     random_beat());
        end
        stripe_parity(volume, stripe, beat, 1'b0, p, q);
        write_both(beat_of(parity_address(volume, stripe, 1'b0, beat * 32)), p);
        if (volume.raid6) begin
          write_both(beat_of(parity_address(volume, stripe, 1'b1, beat * 32)), q);
        end
      end
    end
  endfunction

  function automatic void recompute_parity(volume_t volume, longint unsigned stripe);
    beat_t p;
    beat_t q;
    for (int unsigned beat = 0; beat < strip_bytes(volume) / 32; beat++) begin
      stripe_parity(volume, stripe, beat, 1'b0, p, q);
      expected[beat_of(parity_address(volume, stripe, 1'b0, beat * 32))] = p;
      if (volume.raid6) begin
        expected[beat_of(parity_address(volume, stripe, 1'b1, beat * 32))] = q;
      end
    end
  endfunction

  function automatic bit volume_fields_good(volume_t volume);
    if (!volume.valid) begin
      return 0;
    end
    if (volume.raid6 ? (volume.disks < 4 || volume.disks > 16) : (volume.disks < 3 || volume.disks > 16)) begin
      return 0;
    end
    if (volume.strip_log2 < 9 || volume.strip_log2 > 12) begin
      return 0;
    end
    return volume.base[11:0] == 0;
  endfunction

  // checks made before any transfer, in this order
  function automatic int precheck(descriptor_t descriptor);
    volume_t volume;
    longint unsigned length;
    longint unsigned source;
    longint unsigned destination;
    volume = volumes[descriptor.volume];
    length = descriptor.length;
    source = descriptor.source;
    destination = descriptor.destination;
    if (descriptor.opcode != 1) begin
      return STATUS_BAD_OPCODE;
    end
    if (!volume_fields_good(volume)) begin
      return STATUS_BAD_VOLUME;
    end
    if (length == 0 || source + length > volume_bytes(volume) || destination + length > volume_bytes(volume)) begin
      return STATUS_RANGE;
    end
    if (source < destination + length && destination < source + length) begin
      return STATUS_OVERLAP;
    end
    return STATUS_OK;
  endfunction

  function automatic bit read_fails(bit [39:0] address);
    return read_error.exists(beat_of(address));
  endfunction

  function automatic bit read_breaks_protocol(bit [39:0] address);
    return protocol_error.exists(beat_of(address));
  endfunction

  // one source byte as the design receives it
  function automatic bit [7:0] received_byte(volume_t volume, longint unsigned logical);
    bit [39:0] address;
    beat_t value;
    address = data_address(volume, logical);
    value = expected[beat_of(address)];
    if (read_fails(address)) begin
      value = ~value;
    end
    return value[8 * address[4:0] +: 8];
  endfunction

  // CRC word of a copy, over the source bytes as the design receives them in address order
  function automatic bit [31:0] source_crc(volume_t volume, longint unsigned source, longint unsigned length);
    bit [31:0] crc;
    crc = 32'hffff_ffff;
    for (longint unsigned offset = 0; offset < length; offset++) begin
      crc = crc32c_byte(crc, received_byte(volume, source + offset));
    end
    return ~crc;
  endfunction

  // the last source beat that the realigner consumes for destination beat first (cur slot)
  function automatic longint signed current_source(longint signed shift, longint unsigned first);
    longint signed position;
    position = longint'(first) + 31 + shift;
    return position - (position & 31);
  endfunction

  // execute one descriptor in logical space, with the read-error rule; returns the completion
  function automatic completion_t execute(descriptor_t descriptor);
    completion_t     completion;
    volume_t         volume;
    longint unsigned source;
    longint unsigned destination;
    longint unsigned length;
    longint signed   shift;
    bit              aligned;
    longint unsigned first_stripe;
    longint unsigned last_stripe;
    bit              read_failed;
    bit              write_failed;
    bit              protocol_failed;
    bit [31:0]       crc;

    completion.tag = descriptor.tag;
    completion.crc = 0;
    completion.status = precheck(descriptor);
    if (completion.status != STATUS_OK) begin
      return completion;
    end

    volume = volumes[descriptor.volume];
    source = descriptor.source;
    destination = descriptor.destination;
    length = descriptor.length;
    shift = longint'(source) - longint'(destination);
    aligned = (shift & 31) == 0;
    read_failed = 0;
    write_failed = 0;
    protocol_failed = 0;

    // source bytes as received, taken before the copy writes anything
    crc = 0;
    if (FINAL_REVISION && volume.crc_enable) begin
      crc = source_crc(volume, source, length);
    end

    first_stripe = destination / stripe_bytes(volume);
    last_stripe = (destination + length - 1) / stripe_bytes(volume);
    for (longint unsigned stripe = first_stripe; stripe <= last_stripe; stripe++) begin
      longint unsigned stripe_start;
      longint unsigned step_start;
      longint unsigned step_end;
      bit              full;
      int unsigned     beats;

      stripe_start = stripe * stripe_bytes(volume);
      step_start = destination > stripe_start ? destination : stripe_start;
      step_end = destination + length < stripe_start + stripe_bytes(volume) ? destination + length
                                                                          : stripe_start + stripe_bytes(volume);
      full = step_start == stripe_start && step_end == stripe_start + stripe_bytes(volume);
      beats = strip_bytes(volume) / 32;

      // parity strips: loaded whole for read-modify-write, written whole
      for (int unsigned beat = 0; beat < beats; beat++) begin
        for (int parity = 0; parity < (volume.raid6 ? 2 : 1); parity++) begin
          bit [39:0] address;
          address = parity_address(volume, stripe, parity[0], beat * 32);
          if (!full && read_fails(address)) begin
            read_failed = 1;
          end
          if (!full && read_breaks_protocol(address)) begin
            protocol_failed = 1;
          end
          if (write_error.exists(beat_of(address))) begin
            write_failed = 1;
          end
        end
      end

      // segments, one per destination strip
      for (longint unsigned segment_start = step_start; segment_start < step_end;) begin
        longint unsigned segment_end;
        longint signed   source_start;
        longint signed   source_end;
        segment_end = ((segment_start >> volume.strip_log2) + 1) << volume.strip_log2;
        if (segment_end > step_end) begin
          segment_end = step_end;
        end
        source_start = longint'(segment_start) + shift;
        source_end = longint'(segment_end) + shift;

        for (longint signed beat = source_start - (source_start & 31); beat < source_end; beat += 32) begin
          if (read_fails(data_address(volume, beat))) begin
            read_failed = 1;
          end
          if (read_breaks_protocol(data_address(volume, beat))) begin
            protocol_failed = 1;
          end
        end

        for (longint unsigned beat = segment_start - (segment_start & 31); beat < segment_end; beat += 32) begin
          bit [39:0]       address;
          longint signed   current;
          bit              bad;
          longint unsigned byte_first;
          longint unsigned byte_end;
          beat_t           value;

          address = data_address(volume, beat);
          if (write_error.exists(beat_of(address))) begin
            write_failed = 1;
          end

          // a read-modify-write beat is not written when its source slots (cur, and carry unless
          // aligned), its old data or its old parity had a read error; a full stripe writes what came
          bad = 0;
          if (!full) begin
            longint unsigned offset;
            offset = beat & (strip_bytes(volume) - 1);
            current = current_source(shift, beat);
            if (current < source_end && read_fails(data_address(volume, current))) begin
              bad = 1;
            end
            if (!aligned && current > source_start && read_fails(data_address(volume, current - 32))) begin
              bad = 1;
            end
            if (read_fails(address)) begin
              read_failed = 1;
              bad = 1;
            end
            if (read_breaks_protocol(address)) begin
              protocol_failed = 1;
            end
            if (read_fails(parity_address(volume, stripe, 1'b0, offset))) begin
              bad = 1;
            end
            if (volume.raid6 && read_fails(parity_address(volume, stripe, 1'b1, offset))) begin
              bad = 1;
            end
          end

          if (!bad) begin
            byte_first = beat > segment_start ? beat : segment_start;
            byte_end = beat + 32 < segment_end ? beat + 32 : segment_end;
            value = expected[beat_of(address)];
            for (longint unsigned position = byte_first; position < byte_end; position++) begin
              value[8 * (position & 31) +: 8] = received_byte(volume, longint'(position) + shift);
            end
            expected[beat_of(address)] = value;
          end
        end
        segment_start = segment_end;
      end

      recompute_parity(volume, stripe);
    end

    if (protocol_failed) begin
      completion.status = STATUS_PROTOCOL;
    end else if (write_failed) begin
      completion.status = STATUS_WRITE_ERROR;
    end else if (read_failed) begin
      completion.status = STATUS_READ_ERROR;
    end
    completion.crc = crc;
    return completion;
  endfunction

  // every beat of both memories, and the parity of every stripe of the given volumes
  function automatic void compare_memory(volume_t checked [$]);
    beat_address_t address;
    int mismatches;
    mismatches = 0;
    if (expected.first(address)) begin
      do begin
        if (!dram.exists(address)) begin
          error($sformatf("memory: beat 0x%010h missing", {address, 5'b0}));
          mismatches++;
        end else if (dram[address] != expected[address]) begin
          mismatches++;
          if (mismatches <= 4) begin
            error($sformatf("memory: beat 0x%010h is %064h, expected %064h",
                            {address, 5'b0}, dram[address], expected[address]));
          end
        end
      end while (expected.next(address));
    end
    if (dram.first(address)) begin
      do begin
        if (!expected.exists(address)) begin
          error($sformatf("memory: beat 0x%010h written outside every test volume", {address, 5'b0}));
        end
      end while (dram.next(address));
    end
    if (mismatches > 4) begin
      error($sformatf("memory: %0d beats differ from the model", mismatches));
    end
    foreach (checked[volume_index]) begin
      volume_t volume;
      volume = checked[volume_index];
      for (longint unsigned stripe = 0; stripe < volume.stripes; stripe++) begin
        for (int unsigned beat = 0; beat < strip_bytes(volume) / 32; beat++) begin
          beat_t p;
          beat_t q;
          stripe_parity(volume, stripe, beat, 1'b1, p, q);
          if (p != dram[beat_of(parity_address(volume, stripe, 1'b0, beat * 32))] ||
              (volume.raid6 && q != dram[beat_of(parity_address(volume, stripe, 1'b1, beat * 32))])) begin
            error($sformatf("parity: stripe %0d beat %0d of the volume at 0x%010h is not consistent",
                            stripe, beat, volume.base));
            return;
          end
        end
      end
    end
  endfunction

  // Written-through data beats: each W beat of a data strip comes at least WRITE_THROUGH_EDGES edges
  // after the R handshake of the source beat that completes it (the realigner's cur slot), and exactly
  // that many when its path was uncontended: no back-pressure on AW, W or AR from the R handshake to the
  // W beat, the R skid empty at the handshake (the previous R beat, taken in the cycle before, already
  // launched, known from its own W beat) and no other W beat on the port between the expected edge and
  // the actual one.
  function automatic void check_latency(output int unsigned exact, output int unsigned bounded);
    int unsigned     reads_at [beat_address_t][$];
    longint unsigned write_cycle_of_read [int unsigned];
    int unsigned     pair_read [int unsigned];
    bit              write_at_cycle [longint unsigned];
    exact = 0;
    bounded = 0;
    first_read_to_write = 0;
    longest_read_to_write = 0;
    foreach (read_log[index]) begin
      reads_at[read_log[index].address].push_back(index);
    end
    foreach (write_log[index]) begin
      write_at_cycle[write_log[index].cycle] = 1;
    end

    foreach (write_log[index]) begin
      write_beat_t     write;
      history_t        owner;
      int unsigned     owners;
      longint unsigned logical;
      longint signed   shift;
      longint unsigned strip_start;
      longint unsigned segment_end;
      longint signed   current;
      beat_address_t   source;
      bit              found;
      int unsigned     chosen;
      int unsigned     candidates;
      write = write_log[index];
      if (!write.placed) begin
        continue;
      end
      owners = 0;
      foreach (history[entry]) begin
        longint unsigned place;
        if (history[entry].status != STATUS_OK && history[entry].status != STATUS_READ_ERROR &&
            history[entry].status != STATUS_WRITE_ERROR && history[entry].status != STATUS_PROTOCOL) begin
          continue;
        end
        if (history[entry].accepted >= write.cycle || (history[entry].done && history[entry].completed < write.cycle)) begin
          continue;
        end
        if (classify(history[entry].volume, {write.address, 5'b0}, place) != 1) begin
          continue;
        end
        if (place + 32 <= history[entry].descriptor.destination ||
            place >= longint'(history[entry].descriptor.destination) + history[entry].descriptor.length) begin
          continue;
        end
        owner = history[entry];
        logical = place;
        owners++;
      end
      if (owners != 1) begin
        continue;
      end
      shift = longint'(owner.descriptor.source) - longint'(owner.descriptor.destination);
      strip_start = logical - (logical & (strip_bytes(owner.volume) - 1));
      segment_end = strip_start + strip_bytes(owner.volume);
      if (segment_end > longint'(owner.descriptor.destination) + owner.descriptor.length) begin
        segment_end = longint'(owner.descriptor.destination) + owner.descriptor.length;
      end
      current = current_source(shift, logical);
      if (current >= longint'(segment_end) + shift) begin
        continue;
      end
      source = beat_of(data_address(owner.volume, current));
      found = 0;
      chosen = 0;
      candidates = 0;
      if (reads_at.exists(source)) begin
        foreach (reads_at[source][position]) begin
          longint unsigned cycle_number;
          cycle_number = read_log[reads_at[source][position]].cycle;
          if (cycle_number + WRITE_THROUGH_EDGES <= write.cycle) begin
            found = 1;
            chosen = reads_at[source][position];
            if (cycle_number + 40 >= write.cycle) begin
              candidates++;
            end
          end
        end
      end
      if (!found) begin
        error($sformatf("latency: W beat to 0x%010h at cycle %0d came less than %0d edges after every read of its source 0x%010h",
                        {write.address, 5'b0}, write.cycle, WRITE_THROUGH_EDGES, {source, 5'b0}));
        continue;
      end
      bounded++;
      if (bounded == 1) begin
        first_read_to_write = write.cycle - read_log[chosen].cycle;
      end
      if (write.cycle - read_log[chosen].cycle > longest_read_to_write) begin
        longest_read_to_write = write.cycle - read_log[chosen].cycle;
      end
      if (candidates == 1) begin
        pair_read[index] = chosen;
        write_cycle_of_read[chosen] = write.cycle;
      end
    end

    foreach (pair_read[index]) begin
      longint unsigned read_cycle;
      longint unsigned write_cycle;
      bit              uncontended;
      read_cycle = read_log[pair_read[index]].cycle;
      write_cycle = write_log[index].cycle;
      uncontended = 1;
      for (longint unsigned cycle_number = read_cycle; cycle_number <= write_cycle; cycle_number++) begin
        if (!stall_log.exists(cycle_number) || stall_log[cycle_number]) begin
          uncontended = 0;
        end
      end
      // An idle read port restarts the warm-up that holds the first slots after it, so a beat is
      // judged exactly only behind an R handshake in the cycle before.
      if (pair_read[index] == 0 || read_log[pair_read[index] - 1].cycle + 1 != read_cycle) begin
        uncontended = 0;
      end else if (!write_cycle_of_read.exists(pair_read[index] - 1) ||
                   write_cycle_of_read[pair_read[index] - 1] > read_cycle + WRITE_THROUGH_EDGES - 1) begin
        uncontended = 0;
      end
      for (longint unsigned cycle_number = read_cycle + WRITE_THROUGH_EDGES; cycle_number < write_cycle; cycle_number++) begin
        if (write_at_cycle.exists(cycle_number)) begin
          uncontended = 0;
        end
      end
      if (uncontended) begin
        exact++;
        if (write_cycle != read_cycle + WRITE_THROUGH_EDGES) begin
          error($sformatf("latency: R beat of 0x%010h at cycle %0d gave its W beat to 0x%010h at cycle %0d (%0d edges, %0d expected) on an uncontended path",
                          {read_log[pair_read[index]].address, 5'b0}, read_cycle, {write_log[index].address, 5'b0},
                          write_cycle, write_cycle - read_cycle, WRITE_THROUGH_EDGES));
        end
      end
    end
  endfunction

  // checks of the model itself
  function automatic void self_test();
    bit [31:0] crc;
    string     text;
    volume_t   volume;
    longint unsigned logical;

    // Every completion word is judged by this CRC, so a wrong check value stops the run. The second
    // check runs the text from logical byte 508 of a RAID 6 volume with 512-byte strips, across a beat
    // and a strip boundary, so a wrong byte lane or address order in the model fails too.
    crc = crc32c_text("123456789");
    if (crc != 32'he306_9283) begin
      error($sformatf("model: CRC-32C check value %08h, expected e3069283", crc));
      finish_run();
      return;
    end
    volume = '{valid: 1, raid6: 1, crc_enable: 1, disks: 6, strip_log2: 9, stride_log2: 13,
               base: 40'h20_0000_0000, stripes: 8};
    text = "123456789";
    for (int index = 0; index < text.len(); index++) begin
      bit [39:0] address;
      address = data_address(volume, 508 + index);
      if (!expected.exists(beat_of(address))) begin
        expected[beat_of(address)] = {32{8'ha5}};
      end
      expected[beat_of(address)][8 * address[4:0] +: 8] = text[index];
    end
    crc = source_crc(volume, 508, text.len());
    expected.delete();
    if (crc != 32'he306_9283) begin
      error($sformatf("model: CRC-32C of the text across a strip boundary %08h, expected e3069283", crc));
      finish_run();
      return;
    end
    if (gf_power_of_two(8) != 8'h1d || gf_power_of_two(255) != 8'h01) begin
      error("model: GF(2^8) powers of two");
    end
    for (int exponent = 1; exponent < 255; exponent++) begin
      if (gf_power_of_two(exponent) == 8'h01) begin
        error($sformatf("model: 2 has order %0d in GF(2^8)", exponent));
      end
    end
    volume = '{valid: 1, raid6: 0, crc_enable: 0, disks: 4, strip_log2: 9, stride_log2: 12,
               base: 40'h10_0000_0000, stripes: 8};
    if (data_address(volume, 0) != 40'h10_0000_0000 || data_address(volume, 3 * 512 + 5) != 40'h10_0000_3205) begin
      error("model: RAID 5 mapping");
    end
    volume.raid6 = 1;
    if (data_address(volume, 0) != 40'h10_0000_1000 || parity_address(volume, 1, 1'b1, 0) != 40'h10_0000_3200) begin
      error("model: RAID 6 mapping");
    end
    for (int trial = 0; trial < 200; trial++) begin
      longint unsigned address_logical;
      volume.disks = 4 + random_below(13);
      volume.raid6 = random_below(2);
      volume.strip_log2 = 9 + random_below(4);
      volume.stride_log2 = 20;
      volume.stripes = 64;
      address_logical = random_data() % volume_bytes(volume);
      if (classify(volume, data_address(volume, address_logical), logical) != 1 || logical != address_logical) begin
        error($sformatf("model: mapping round trip of %0d", address_logical));
      end
    end
  endfunction

endpackage
