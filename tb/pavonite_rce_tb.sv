`timescale 1ns/1ps

module pavonite_rce_tb;
  import rce_ref_model::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_VOL_CMD = 12'h008;
  localparam bit [11:0] REG_VOL_DATA = 12'h020;
  localparam bit [11:0] REG_CPL_COUNT = 12'h040;
  localparam bit [11:0] REG_ERR_COUNT = 12'h044;
  localparam bit [31:0] ID_VALUE = 32'h5243_4501;

  // clocks and resets
  real         core_period;
  logic        core_clk;
  logic        fab_clk;
  logic        core_rst_n;
  logic        fab_rst_n;
  logic [63:0] core_cycle;
  logic        checks_on;

  logic         desc_valid;
  logic         desc_ready;
  logic [255:0] desc_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [63:0]  cpl_data;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [19:0]  scan_out;

  initial begin
    core_period = 1.0;
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("core_clk period %0.3f ns", core_period);
    end
    core_clk = 0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    fab_clk = 0;
    #0.7;
    forever begin
      #1.25;
      fab_clk = ~fab_clk;
    end
  end

  initial begin
    core_cycle = 0;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  pavonite_rce dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_in       (20'h0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  rce_axi_memory u_memory (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .checks_on  (checks_on),
    .cycle      (core_cycle),
    .awid       (m_axi_awid),
    .awaddr     (m_axi_awaddr),
    .awlen      (m_axi_awlen),
    .awvalid    (m_axi_awvalid),
    .awready    (m_axi_awready),
    .wdata      (m_axi_wdata),
    .wstrb      (m_axi_wstrb),
    .wlast      (m_axi_wlast),
    .wvalid     (m_axi_wvalid),
    .wready     (m_axi_wready),
    .bid        (m_axi_bid),
    .bresp      (m_axi_bresp),
    .bvalid     (m_axi_bvalid),
    .bready     (m_axi_bready),
    .arid       (m_axi_arid),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .rid        (m_axi_rid),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready)
  );

  rce_descriptor_port u_port (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .checks_on  (checks_on),
    .cycle      (core_cycle),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .cpl_valid  (cpl_valid),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data)
  );

  rce_ahb_driver u_ahb (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // handshake outputs fall at the core reset assertion and stay low during it
  always @(negedge core_rst_n) begin
    if (checks_on) begin
      #0.001;
      if (desc_ready || cpl_valid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
        error($sformatf("core reset asserted: desc_ready %0d cpl_valid %0d awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d did not fall",
                        desc_ready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready));
      end
    end
  end

  always @(posedge core_clk or negedge core_clk) begin
    if (checks_on && !core_rst_n && (desc_ready || cpl_valid)) begin
      error($sformatf("desc_ready %0d or cpl_valid %0d high while core_rst_n is low", desc_ready, cpl_valid));
    end
  end

  // W beats taken in the current burst
  int unsigned burst_beats;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      burst_beats <= 0;
    end else if (m_axi_wvalid && m_axi_wready) begin
      burst_beats <= m_axi_wlast ? 0 : burst_beats + 1;
    end
  end

  // port opening after a core reset, sampled just before an edge
  function automatic void check_closed(string where);
    string transfers;
    if (desc_ready || cpl_valid || m_axi_awvalid || m_axi_wvalid || m_axi_bready || m_axi_arvalid || m_axi_rready) begin
      error($sformatf("core reset, %s: desc_ready %0d cpl_valid %0d awvalid %0d wvalid %0d bready %0d arvalid %0d rready %0d, expected all 0",
                      where, desc_ready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready));
    end
    transfers = "";
    if (desc_valid && desc_ready) begin
      transfers = {transfers, " descriptor"};
    end
    if (cpl_valid && cpl_ready) begin
      transfers = {transfers, " completion"};
    end
    if (m_axi_awvalid && m_axi_awready) begin
      transfers = {transfers, " AW"};
    end
    if (m_axi_wvalid && m_axi_wready) begin
      transfers = {transfers, " W"};
    end
    if (m_axi_bvalid && m_axi_bready) begin
      transfers = {transfers, " B"};
    end
    if (m_axi_arvalid && m_axi_arready) begin
      transfers = {transfers, " AR"};
    end
    if (m_axi_rvalid && m_axi_rready) begin
      transfers = {transfers, " R"};
    end
    if (transfers != "") begin
      error($sformatf("core reset, %s: transfer on%s", where, transfers));
    end
  endfunction

  // test state
  volume_t     live [$];
  int unsigned live_index [$];
  int unsigned region;
  bit [7:0]    next_tag;
  bit          busy_seen;

  // waiting
  task automatic core_cycles(int unsigned count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fab_cycles(int unsigned count);
    repeat (count) @(negedge fab_clk);
  endtask

  // AHB accesses as firmware makes them
  task automatic ahb_access(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size,
                            output bit [31:0] read_data, output bit error_response);
    bit completed;
    u_ahb.transfer(1'b1, 2'b10, write, address, data, size, read_data, error_response, completed);
    if (!completed) begin
      error($sformatf("AHB: transfer at 0x%03h cut short", address));
    end
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit        error_response;
    ahb_access(1'b1, address, data, 3'd2, unused, error_response);
    if (error_response) begin
      error($sformatf("AHB: ERROR response to the write of %08h at 0x%03h", data, address));
    end
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data);
    bit error_response;
    ahb_access(1'b0, address, 32'h0, 3'd2, data, error_response);
    if (error_response) begin
      error($sformatf("AHB: ERROR response to the read at 0x%03h", address));
    end
  endtask

  task automatic ahb_expect(bit [11:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    ahb_read(address, data);
    if (data != value) begin
      error($sformatf("AHB: %s reads %08h, expected %08h", what, data, value));
    end
  endtask

  task automatic wait_volume_idle();
    bit [31:0] command;
    for (int poll = 0; poll < 100; poll++) begin
      ahb_read(REG_VOL_CMD, command);
      if (!command[31]) begin
        return;
      end
      busy_seen = 1;
    end
    error("AHB: VOL_CMD busy for 100 polls");
  endtask

  task automatic volume_command(bit [5:0] index, bit read);
    ahb_write(REG_VOL_CMD, {23'h0, read, 2'b00, index});
    wait_volume_idle();
  endtask

  task automatic write_entry(bit [5:0] index, bit [255:0] entry);
    for (int word = 0; word < 8; word++) begin
      ahb_write(REG_VOL_DATA + 12'(4 * word), entry[32 * word +: 32]);
    end
    volume_command(index, 1'b0);
    volumes[index] = decode_volume(entry);
  endtask

  task automatic read_entry(bit [5:0] index, output bit [255:0] entry);
    volume_command(index, 1'b1);
    for (int word = 0; word < 8; word++) begin
      bit [31:0] data;
      ahb_read(REG_VOL_DATA + 12'(4 * word), data);
      entry[32 * word +: 32] = data;
    end
  endtask

  // test volumes, each in its own 16 GB region of the DRAM
  function automatic volume_t make_volume(bit raid6, int unsigned disks, int unsigned strip_log2,
                                          int unsigned stripes, int unsigned stride_extra);
    volume_t volume;
    volume.valid = 1;
    volume.raid6 = raid6;
    volume.crc_enable = random_below(2);
    volume.disks = disks;
    volume.strip_log2 = strip_log2;
    volume.stride_log2 = strip_log2 + $clog2(stripes) + stride_extra;
    volume.base = 40'h40_0000_0000 + 40'(region) * 40'h4_0000_0000;
    volume.stripes = stripes;
    region++;
    return volume;
  endfunction

  task automatic add_volume(int unsigned index, volume_t volume);
    write_entry(6'(index), encode_volume(volume, 256'h0));
    fill_volume(volume);
    live.push_back(volume);
    live_index.push_back(index);
  endtask

  // descriptors
  function automatic descriptor_t copy(int unsigned volume, longint unsigned source, longint unsigned destination,
                                       longint unsigned length);
    descriptor_t descriptor;
    descriptor.opcode = 1;
    descriptor.tag = next_tag;
    descriptor.volume = volume;
    descriptor.length = length;
    descriptor.source = source;
    descriptor.destination = destination;
    next_tag++;
    return descriptor;
  endfunction

  task automatic post(descriptor_t descriptor);
    bit [255:0] reserved;
    reserved = {random_beat()};
    @(negedge core_clk);
    u_port.push(descriptor, encode_descriptor(descriptor, reserved));
  endtask

  // a copy of random length and offsets whose ranges do not overlap
  function automatic descriptor_t random_copy(int unsigned volume_index, longint unsigned longest, bit aligned);
    volume_t volume;
    longint unsigned size;
    longint unsigned length;
    longint unsigned source;
    longint unsigned destination;
    volume = volumes[volume_index];
    size = volume_bytes(volume);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      length = 1 + random_data() % longest;
      if (aligned) begin
        length = (length + 31) & ~64'd31;
      end
      if (2 * length > size) begin
        continue;
      end
      source = random_data() % (size - length + 1);
      destination = random_data() % (size - length + 1);
      if (aligned) begin
        source &= ~64'd31;
        destination &= ~64'd31;
      end
      if (source + length <= destination || destination + length <= source) begin
        return copy(volume_index, source, destination, length);
      end
    end
    error("bench: no random copy found");
    return copy(volume_index, 0, 0, 1);
  endfunction

  // Final runs fix the CRC enable where a case needs it. Base keeps the drawn bit, which its
  // completions must ignore.
  function automatic volume_t with_crc(volume_t volume, bit enable);
    if (FINAL_REVISION) begin
      volume.crc_enable = enable;
    end
    return volume;
  endfunction

  // test bytes in both memories, with the parity of their stripes kept consistent
  function automatic void place_bytes(volume_t volume, longint unsigned logical, bit [7:0] bytes [$]);
    beat_t p;
    beat_t q;
    longint unsigned first_stripe;
    longint unsigned last_stripe;
    foreach (bytes[index]) begin
      bit [39:0] address;
      beat_t value;
      address = data_address(volume, logical + index);
      value = expected[beat_of(address)];
      value[8 * address[4:0] +: 8] = bytes[index];
      write_both(beat_of(address), value);
    end
    first_stripe = logical / stripe_bytes(volume);
    last_stripe = (logical + bytes.size() - 1) / stripe_bytes(volume);
    for (longint unsigned stripe = first_stripe; stripe <= last_stripe; stripe++) begin
      for (int unsigned beat = 0; beat < strip_bytes(volume) / 32; beat++) begin
        stripe_parity(volume, stripe, beat, 1'b0, p, q);
        write_both(beat_of(parity_address(volume, stripe, 1'b0, beat * 32)), p);
        if (volume.raid6) begin
          write_both(beat_of(parity_address(volume, stripe, 1'b1, beat * 32)), q);
        end
      end
    end
  endfunction

  // copy with a known CRC word, which is 0 unless the final revision and the volume enable it
  task automatic post_known(descriptor_t descriptor, bit [31:0] value);
    u_port.known_crc[descriptor.tag] = FINAL_REVISION && volumes[descriptor.volume].crc_enable ? value : 32'h0;
    post(descriptor);
  endtask

  task automatic check_known(string what);
    if (u_port.known_crc.size() != 0) begin
      error($sformatf("%s: %0d completions with a known CRC word never came", what, u_port.known_crc.size()));
    end
    u_port.known_crc.delete();
  endtask

  // the end of a phase: every completion in, the AXI port quiet, then the checks
  task automatic wait_done(int unsigned limit, string what);
    for (int unsigned cycle = 0; cycle < limit; cycle++) begin
      if (u_port.idle() && u_memory.idle()) begin
        core_cycles(4);
        return;
      end
      @(negedge core_clk);
    end
    error($sformatf("watchdog: %s not done after %0d cycles, %0d of %0d completions, %0d waiting",
                    what, limit, u_port.completed, u_port.accepted, u_port.waiting.size()));
    finish_run();
  endtask

  task automatic check_counters();
    bit [31:0] value;
    bit [31:0] errors;
    bit [31:0] status;
    int unsigned poll;
    for (poll = 0; poll < 40; poll++) begin
      ahb_read(REG_CPL_COUNT, value);
      ahb_read(REG_ERR_COUNT, errors);
      ahb_read(REG_STATUS, status);
      if (value == 32'(u_port.completed & 16'hffff) && errors == 32'(u_port.completed_errors & 16'hffff) &&
          status[1:0] == 2'b10) begin
        break;
      end
    end
    if (poll == 40) begin
      error($sformatf("AHB: CPL_COUNT %0d ERR_COUNT %0d STATUS %08h after the run, expected %0d, %0d and engine idle",
                      value, errors, status, u_port.completed, u_port.completed_errors));
    end
  endtask

  task automatic check_phase(string what);
    int unsigned exact;
    int unsigned bounded;
    wait_done(400000, what);
    check_latency(exact, bounded);
    $display("%s: %0d descriptors, %0d W beats, %0d R beats, latency held on %0d written-through beats, exact on %0d",
             what, history.size(), write_log.size(), read_log.size(), bounded, exact);
    compare_memory(live);
    check_counters();
    if (FINAL_REVISION) begin
      $display("%s: %0d nonzero CRC words matched the model, %0d words matched a known answer",
               what, u_port.crc_words, u_port.known_words);
    end
  endtask

  function automatic void start_phase();
    clear_logs();
    u_memory.write_ids_seen = 0;
    u_port.crc_words = 0;
    u_port.known_words = 0;
  endfunction

  task automatic set_timing(int unsigned stall, int unsigned gap, int unsigned latency_min, int unsigned latency_max,
                            int unsigned write_latency, int unsigned port_stall);
    @(negedge core_clk);
    u_memory.aw_stall_percent = stall;
    u_memory.w_stall_percent = stall;
    u_memory.ar_stall_percent = stall;
    u_memory.r_gap_percent = gap;
    u_memory.read_latency_min = latency_min;
    u_memory.read_latency_max = latency_max;
    u_memory.write_latency_max = write_latency;
    u_port.gap_percent = port_stall;
    u_port.stall_percent = port_stall;
  endtask

  // stripe of a volume that a DRAM beat lies in, or -1 outside the volume
  function automatic longint signed stripe_at(volume_t volume, beat_address_t beat);
    bit [39:0] address;
    longint unsigned relative;
    longint unsigned stripe;
    address = {beat, 5'b0};
    if (address < volume.base) begin
      return -1;
    end
    relative = longint'(address - volume.base);
    if ((relative >> volume.stride_log2) >= volume.disks) begin
      return -1;
    end
    stripe = (relative & ((64'd1 << volume.stride_log2) - 1)) >> volume.strip_log2;
    return stripe < volume.stripes ? longint'(stripe) : -1;
  endfunction

  // every AW burst to stripe written comes after every B response of the bursts to stripe answered
  function automatic void check_write_order(volume_t volume, longint unsigned answered, longint unsigned written,
                                            string what);
    longint unsigned last_response;
    longint unsigned first_address;
    int unsigned responses;
    int unsigned writes;
    last_response = 0;
    first_address = 0;
    responses = 0;
    writes = 0;
    foreach (burst_log[index]) begin
      longint signed stripe;
      stripe = stripe_at(volume, burst_log[index].start);
      if (stripe == longint'(answered)) begin
        if (!burst_log[index].answered) begin
          error($sformatf("%s: AW burst at 0x%010h has no B response", what, {burst_log[index].start, 5'b0}));
        end else if (responses == 0 || burst_log[index].response_cycle > last_response) begin
          last_response = burst_log[index].response_cycle;
        end
        responses++;
      end else if (stripe == longint'(written)) begin
        if (writes == 0 || burst_log[index].address_cycle < first_address) begin
          first_address = burst_log[index].address_cycle;
        end
        writes++;
      end
    end
    if (responses == 0 || writes == 0) begin
      error($sformatf("%s: %0d bursts to stripe %0d and %0d to stripe %0d, expected some of each",
                      what, responses, answered, writes, written));
    end else if (first_address <= last_response) begin
      error($sformatf("%s: first AW to stripe %0d at cycle %0d, not after the last B response to stripe %0d at cycle %0d",
                      what, written, first_address, answered, last_response));
    end else begin
      $display("%s: first AW to stripe %0d %0d cycles after the last B response to stripe %0d",
               what, written, first_address - last_response, answered);
    end
  endfunction

  // power-on reset of both domains
  task automatic power_on();
    core_rst_n = 0;
    fab_rst_n = 0;
    core_cycles(4);
    checks_on = 1;
    core_cycles(16);
    @(posedge fab_clk);
    fab_rst_n <= 1;
    @(posedge core_clk);
    core_rst_n <= 1;
    core_cycles(8);
    @(negedge core_clk);
    u_port.hold = 0;
  endtask

  // runs

  // sustained 8+2 RAID 6 full-stripe copies on all four channels, no back-pressure
  // The plusargs change the read timing, the number of copies and the source offset for the
  // throughput figures. Their defaults give the sign-off run.
  task automatic run_workload();
    volume_t volume;
    longint unsigned stripe;
    longint unsigned first_cycle;
    longint unsigned last_cycle;
    int unsigned latency_min;
    int unsigned latency_max;
    int unsigned gap;
    int unsigned copies;
    int unsigned source_offset;
    int unsigned first_destination;

    // conditions
    latency_min = 8;
    latency_max = 8;
    gap = 0;
    copies = 6;
    source_offset = 0;
    void'($value$plusargs("read_latency_min=%d", latency_min));
    void'($value$plusargs("read_latency_max=%d", latency_max));
    void'($value$plusargs("r_gap_percent=%d", gap));
    void'($value$plusargs("copies=%d", copies));
    void'($value$plusargs("source_offset=%d", source_offset));
    if (latency_min > latency_max || latency_max > 1000 || gap > 90 || copies < 1 || copies > 32 || source_offset > 4095) begin
      error($sformatf("workload: read latency %0d to %0d, R gap %0d%%, %0d copies or source offset %0d out of range",
                      latency_min, latency_max, gap, copies, source_offset));
      finish_run();
      return;
    end
    $display("workload: %0d copies, source offset %0d, read latency %0d to %0d, R beats in %0d%% of cycles",
             copies, source_offset, latency_min, latency_max, 100 - gap);

    // An unaligned source reaches into the stripe after its last one, so the destinations start
    // one stripe later.
    first_destination = copies + (source_offset != 0);
    set_timing(0, gap, latency_min, latency_max, 4, 0);
    volume = with_crc(make_volume(1, 10, 12, first_destination + copies, 0), 1);
    add_volume(5, volume);
    stripe = stripe_bytes(volume);
    start_phase();
    for (int index = 0; index < copies; index++) begin
      post(copy(5, index * stripe + source_offset, (first_destination + index) * stripe, stripe));
    end
    wait_done(100000, "workload");
    if (write_log.size() > 0) begin
      first_cycle = write_log[0].cycle;
      last_cycle = write_log[write_log.size() - 1].cycle;
      $display("FIGURE write_beats %0d", write_log.size());
      $display("FIGURE write_window_cycles %0d", last_cycle - first_cycle + 1);
      $display("FIGURE q_lanes 32");
    end
    if (copies >= 4 && u_memory.write_ids_seen != 4'hf) begin
      error($sformatf("workload: write bursts came from channels %04b, not all four", u_memory.write_ids_seen));
    end
    if (write_log.size() != copies * 1280) begin
      error($sformatf("workload: %0d W beats, expected %0d", write_log.size(), copies * 1280));
    end
    check_phase("workload");

    // W is never held in this run, so the time of a written-through beat beyond the fixed path is
    // its wait in the R skid.
    if (longest_read_to_write >= WRITE_THROUGH_EDGES) begin
      $display("FIGURE read_to_write_first_cycles %0d", first_read_to_write);
      $display("FIGURE read_to_write_max_cycles %0d", longest_read_to_write);
      $display("FIGURE read_skid_wait_max_cycles %0d", longest_read_to_write - WRITE_THROUGH_EDGES);
    end
  endtask

  // RAID 5 volumes of 3, 4 and 16 disks, full and partial stripes
  task automatic run_raid5();
    set_timing(0, 10, 4, 14, 6, 0);
    add_volume(1, make_volume(0, 3, 9, 24, 1));
    add_volume(2, make_volume(0, 4, 12, 6, 0));
    add_volume(33, make_volume(0, 16, 9, 8, 2));
    add_volume(63, make_volume(0, 16, 12, 2, 0));
    start_phase();
    for (int step = 0; step < 4; step++) begin
      int unsigned index;
      longint unsigned stripe;
      index = live_index[step];
      stripe = stripe_bytes(live[step]);
      post(copy(index, 0, stripe, stripe));
      post(random_copy(index, strip_bytes(live[step]), 1'b1));
      post(random_copy(index, stripe + stripe / 2, 1'b0));
      post(random_copy(index, 40, 1'b0));
    end
    post(copy(1, 3 * stripe_bytes(live[0]), 7 * stripe_bytes(live[0]), 2 * stripe_bytes(live[0])));
    post(copy(1, 10 * stripe_bytes(live[0]) + 100, 17 * stripe_bytes(live[0]) + 7, 3 * stripe_bytes(live[0])));
    post(copy(33, 2 * stripe_bytes(live[2]) + 77, 5 * stripe_bytes(live[2]) - 5, stripe_bytes(live[2]) + 300));
    post(copy(2, 5, 3 * stripe_bytes(live[1]) + 4095, 1));
    check_phase("raid5");
  endtask

  // read-modify-write at every offset-pair class, RAID 6, nonzero old data
  task automatic run_rmw();
    int unsigned offsets [7][2] = '{'{5, 20}, '{20, 5}, '{13, 13}, '{0, 16}, '{31, 0}, '{0, 31}, '{1, 30}};
    set_timing(0, 0, 4, 10, 5, 0);
    add_volume(7, make_volume(1, 6, 9, 16, 0));
    add_volume(8, make_volume(1, 10, 12, 4, 1));
    add_volume(9, make_volume(1, 4, 10, 16, 0));
    add_volume(10, make_volume(1, 16, 11, 4, 0));
    start_phase();
    for (int unsigned volume_number = 0; volume_number < 4; volume_number++) begin
      int unsigned index;
      volume_t volume;
      longint unsigned stripe;
      longint unsigned strip;
      index = live_index[volume_number];
      volume = live[volume_number];
      stripe = stripe_bytes(volume);
      strip = strip_bytes(volume);
      for (int pair = 0; pair < 7; pair++) begin
        longint unsigned source;
        longint unsigned destination;
        longint unsigned length;
        source = (pair % 2) * stripe + strip * (pair % data_strips(volume)) + 64 + offsets[pair][0];
        destination = 2 * stripe + strip * ((pair + 1) % data_strips(volume)) + 96 + offsets[pair][1];
        case (pair % 3)
          0: length = 64;
          1: length = strip - 96 + 45;
          default: length = 7 + pair;
        endcase
        if (pair == 3) begin
          length = 64;
        end
        post(copy(index, source, destination, length));
      end
      // a destination range across two strips and into the next stripe, and a source across two stripes
      post(copy(index, stripe - 200 + 3, 3 * stripe - strip - 100 + 17, strip + 400));
    end
    check_phase("read-modify-write");
  endtask

  // lock conflicts resolved in arrival order
  task automatic run_locks();
    volume_t six;
    volume_t five;
    volume_t record;
    longint unsigned stripe;
    longint unsigned strip;
    set_timing(5, 10, 4, 20, 8, 0);
    six = make_volume(1, 5, 9, 48, 0);
    five = make_volume(0, 4, 9, 16, 0);
    add_volume(12, six);
    add_volume(13, five);
    stripe = stripe_bytes(six);
    strip = strip_bytes(six);
    start_phase();

    // crossed copies
    post(copy(12, 20 * stripe + strip, 10 * stripe + strip, strip));
    post(copy(12, 10 * stripe + strip, 20 * stripe + strip, strip));

    // three-way swap through a temporary range
    post(copy(12, 30 * stripe + 40, 40 * stripe + 40, strip + 100));
    post(copy(12, 31 * stripe + 40, 30 * stripe + 40, strip + 100));
    post(copy(12, 32 * stripe + 40, 31 * stripe + 40, strip + 100));
    post(copy(12, 40 * stripe + 40, 32 * stripe + 40, strip + 100));

    // a younger writer to an older reader's source
    post(copy(12, 5 * stripe, 9 * stripe, stripe));
    post(copy(12, 44 * stripe, 5 * stripe, stripe));
    post(copy(12, 2 * stripe + 100, 24 * stripe + 3, stripe + 300));
    post(copy(12, 45 * stripe + 9, 2 * stripe + 500, 200));

    // source and destination in one stripe
    post(copy(12, 15 * stripe + 3, 15 * stripe + 2 * strip + 70, strip - 100));
    post(copy(12, 16 * stripe + 2 * strip, 16 * stripe, 2 * strip));
    check_phase("lock cases");

    // many overlapping windows on a small volume
    start_phase();
    for (int count = 0; count < 24; count++) begin
      post(random_copy(13, 3 * stripe_bytes(five), count % 4 == 0));
    end
    check_phase("lock stress");

    // Write responses come late, and the memory takes a write only with its response, so a lock
    // given up before the responses lets a younger read see old data. The cases are those of the
    // lock protocol model, on a 5-disk RAID 5 volume with 512-byte strips (2,048-byte stripes).
    set_timing(0, 0, 4, 8, 400, 0);
    five = make_volume(0, 5, 9, 40, 0);
    add_volume(14, five);
    start_phase();
    post(copy(14, 4 * 2048, 4 * 2048 + 1024, 512));
    post(copy(14, 4 * 2048 + 1024, 9 * 2048 + 512, 512));
    post(copy(14, 41472, 20992, 512));
    post(copy(14, 20992, 41472, 512));
    post(copy(14, 14336, 15360, 512));
    post(copy(14, 14336, 16384, 512));
    post(copy(14, 16896, 15872, 512));
    post(copy(14, 1536, 4096 + 30 * 2048, 512));
    post(copy(14, 1792, 6144 + 30 * 2048, 512));
    post(copy(14, 3072, 1536, 512));
    post(copy(14, 1280, 5632, 1024));
    post(copy(14, 5632, 2048 + 32 * 2048, 512));
    post(copy(14, 6144, 1280, 512));
    check_phase("lock model cases");

    // A grant leaves the age record of a descriptor holding the highest source stripe of its last
    // step, so a younger step that writes that stripe waits for the older one's done pulse, after its
    // last B response. The other pair has a step whose source runs 4 bytes into the next stripe from a
    // destination 16 bytes into its stripe, and that stripe is written by the older descriptor. B
    // responses come 300 to 400 cycles late, so a step that goes ahead is seen at the port or in the data.
    set_timing(0, 0, 4, 8, 400, 0);
    u_memory.write_latency_min = 300;
    record = make_volume(0, 5, 9, 40, 0);
    add_volume(15, record);
    start_phase();
    post(copy(15, 10 * 2048, 4 * 2048, 2048));
    post(copy(15, 20 * 2048, 9 * 2048, 2 * 2048));
    post(copy(15, 30 * 2048, 16 * 2048, 64));
    post(copy(15, 15 * 2048 + 20, 25 * 2048 + 16, 2048 - 16));
    check_phase("lock record cases");
    check_write_order(record, 4, 10, "lock record cases");

    // the same with the older reader's lock retried, because its destination is still written
    start_phase();
    post(copy(15, 36 * 2048, 5 * 2048, 2048));
    post(copy(15, 13 * 2048, 5 * 2048, 2048));
    post(copy(15, 22 * 2048, 12 * 2048, 2 * 2048));
    check_phase("lock record after a retry");
    check_write_order(record, 5, 13, "lock record after a retry");
    u_memory.write_latency_min = 1;
  endtask

  // random back-pressure on AW, W and AR, random R delays, several channels reading
  task automatic run_backpressure();
    address_rule_t rules [2] = '{AW_AFTER_WVALID, AW_AFTER_DATA};
    set_timing(30, 30, 4, 30, 12, 30);
    add_volume(20, make_volume(1, 10, 12, 4, 0));
    add_volume(21, make_volume(0, 5, 10, 24, 1));
    add_volume(22, make_volume(1, 7, 9, 24, 0));
    start_phase();
    post(copy(20, 0, 2 * stripe_bytes(live[0]), stripe_bytes(live[0])));
    post(copy(21, 0, 12 * stripe_bytes(live[1]), 3 * stripe_bytes(live[1])));
    post(copy(22, 100, 12 * stripe_bytes(live[2]) + 31, 2 * stripe_bytes(live[2])));
    post(random_copy(21, 5000, 1'b0));
    post(copy(20, stripe_bytes(live[0]) + 333, 3 * stripe_bytes(live[0]) + 4000, 9000));
    post(random_copy(22, 3000, 1'b0));
    post(random_copy(21, 3000, 1'b1));
    post(random_copy(22, 700, 1'b0));
    check_phase("back-pressure");

    // A subordinate may wait for write data before it takes the address, so a W beat must not
    // wait for its AW handshake.
    set_timing(0, 0, 4, 4, 4, 0);
    add_volume(0, make_volume(0, 3, 9, 4, 1));
    foreach (rules[number]) begin
      u_memory.address_rule = rules[number];
      start_phase();
      post(copy(0, 'h405, 'h28, 64));
      wait_done(3000, $sformatf("copy with AWREADY %s", rules[number].name()));
      check_phase($sformatf("AWREADY %s", rules[number].name()));
    end
    u_memory.address_rule = AW_RANDOM;
  endtask

  // SLVERR and DECERR on reads and writes, and R beats out of protocol
  task automatic run_axi_errors();
    volume_t volume;
    longint unsigned stripe;
    longint unsigned strip;
    set_timing(0, 10, 4, 12, 6, 0);
    volume = with_crc(make_volume(1, 6, 9, 24, 0), 1);
    add_volume(30, volume);
    add_volume(31, with_crc(make_volume(0, 4, 9, 12, 0), 1));
    stripe = stripe_bytes(volume);
    strip = strip_bytes(volume);
    start_phase();

    // full stripe: the source beat is written as received
    read_error[beat_of(data_address(volume, 1 * stripe + strip + 64))] = 2;
    post(copy(30, 1 * stripe, 12 * stripe, stripe));

    // read-modify-write, aligned: last source beat of a segment
    read_error[beat_of(data_address(volume, 2 * stripe + strip - 32))] = 3;
    post(copy(30, 2 * stripe + 256, 13 * stripe + 256, strip - 256 + 64));

    // read-modify-write, unaligned: one source beat feeds two destination beats
    read_error[beat_of(data_address(volume, 3 * stripe + 128))] = 2;
    post(copy(30, 3 * stripe + 70, 14 * stripe + 2 * strip + 9, 200));

    // old data, old P and old Q
    read_error[beat_of(data_address(volume, 15 * stripe + strip + 96))] = 2;
    post(copy(30, 4 * stripe + strip, 15 * stripe + strip + 32, 160));
    read_error[beat_of(parity_address(volume, 16, 1'b0, 128))] = 3;
    post(copy(30, 5 * stripe, 16 * stripe + 64, 300));
    read_error[beat_of(parity_address(volume, 17, 1'b1, 64))] = 2;
    post(copy(30, 6 * stripe + 5, 17 * stripe + 2 * strip + 5, 250));

    // a clean copy between them
    post(copy(30, 7 * stripe + 11, 18 * stripe + 40, 500));

    // write responses on a data beat and on a P beat, and both kinds of error in one copy
    write_error[beat_of(data_address(volume, 19 * stripe + 2 * strip + 32))] = 2;
    post(copy(30, 8 * stripe, 19 * stripe + 2 * strip, 100));
    write_error[beat_of(parity_address(volume, 20, 1'b0, 0))] = 3;
    post(copy(30, 8 * stripe, 20 * stripe, stripe));
    read_error[beat_of(data_address(volume, 9 * stripe + 32))] = 3;
    write_error[beat_of(data_address(volume, 21 * stripe + 32))] = 2;
    post(copy(30, 9 * stripe, 21 * stripe, 300));

    // RAID 5 source error in a full stripe and old P error
    read_error[beat_of(data_address(live[1], 0 + 512 + 32))] = 3;
    post(copy(31, 0, 6 * stripe_bytes(live[1]), stripe_bytes(live[1])));
    read_error[beat_of(parity_address(live[1], 8, 1'b0, 32))] = 2;
    post(copy(31, 2 * stripe_bytes(live[1]) + 17, 8 * stripe_bytes(live[1]) + 3, 200));

    // R beats out of protocol, taken as if correct: a nonzero ID on a source beat of a full stripe,
    // rlast early inside an old P burst, and rlast missing at the end of a source burst
    protocol_error[beat_of(data_address(volume, 10 * stripe + strip + 96))] = 1;
    post(copy(30, 10 * stripe, 22 * stripe, stripe));
    protocol_error[beat_of(parity_address(volume, 23, 1'b0, 256))] = 2;
    post(copy(30, 11 * stripe + 3, 23 * stripe + 40, 400));
    protocol_error[beat_of(data_address(live[1], 4 * stripe_bytes(live[1]) + 512 - 32))] = 2;
    post(copy(31, 4 * stripe_bytes(live[1]), 10 * stripe_bytes(live[1]), stripe_bytes(live[1])));
    check_phase("AXI errors");
  endtask

  // descriptors that complete with an error status and issue no transfer
  task automatic run_descriptor_errors();
    volume_t good;
    volume_t bad;
    longint unsigned size;
    int unsigned transfers;
    descriptor_t descriptor;
    set_timing(0, 0, 4, 8, 4, 10);
    good = with_crc(make_volume(0, 4, 9, 16, 0), 1);
    add_volume(9, good);
    size = volume_bytes(good);

    bad = good;
    bad.valid = 0;
    write_entry(11, encode_volume(bad, 256'h0));
    bad = good;
    bad.raid6 = 1;
    bad.disks = 3;
    write_entry(12, encode_volume(bad, 256'h0));
    bad = good;
    bad.disks = 2;
    write_entry(13, encode_volume(bad, 256'h0));
    bad = good;
    bad.disks = 17;
    write_entry(14, encode_volume(bad, 256'h0));
    bad = good;
    bad.strip_log2 = 8;
    write_entry(15, encode_volume(bad, 256'h0));
    bad = good;
    bad.strip_log2 = 13;
    write_entry(16, encode_volume(bad, 256'h0));
    bad = good;
    bad.base[11] = 1;
    write_entry(17, encode_volume(bad, 256'h0));

    start_phase();
    transfers = u_memory.transfers;
    for (int opcode = 0; opcode < 16; opcode += 1) begin
      if (opcode != 1 && (opcode % 5 == 0 || opcode == 2 || opcode == 15)) begin
        descriptor = copy(9, 0, 4096, 64);
        descriptor.opcode = opcode;
        post(descriptor);
      end
    end
    for (int index = 10; index <= 17; index++) begin
      post(copy(index, 0, 1024, 64));
    end
    post(copy(9, 0, 1024, 0));
    post(copy(9, size - 100, 0, 101));
    post(copy(9, 0, size - 100, 101));
    post(copy(9, 40'hff_ffff_ff00, 0, 512));
    post(copy(9, 0, 40'hff_ffff_ff00, 512));
    post(copy(9, 1000, 1000, 10));
    post(copy(9, 1000, 1050, 51));
    post(copy(9, 1050, 1000, 51));
    post(copy(9, 0, 100, 32'hffff_ffff));
    wait_done(20000, "error descriptors");
    if (u_memory.transfers != transfers) begin
      error($sformatf("error descriptors issued %0d AXI bursts", u_memory.transfers - transfers));
    end
    check_phase("error descriptors");

    // error descriptors between copies, and copies that end at the volume's end
    start_phase();
    post(copy(9, size - 100, 0, 100));
    post(copy(13, 0, 1024, 64));
    post(copy(9, 0, size - 100, 100));
    descriptor = copy(9, 5000, 9000, 700);
    descriptor.opcode = 7;
    post(descriptor);
    post(copy(9, 5000, 9000, 700));
    post(copy(9, 7000, 7100, 200));
    post(random_copy(9, 3000, 1'b0));
    check_phase("mixed descriptors");
  endtask

  // core reset alone, in mid-traffic, between edges
  task automatic run_core_reset();
    descriptor_t descriptor;
    volume_t first;
    volume_t second;
    bit [31:0] status;
    bit [31:0] unused;
    bit error_response;
    bit [255:0] entry;
    real fraction;
    int unsigned transfers;
    set_timing(0, 10, 4, 10, 6, 0);
    first = with_crc(make_volume(1, 6, 10, 16, 0), 1);
    second = with_crc(make_volume(0, 5, 9, 24, 0), 0);
    for (int round = 0; round < 2; round++) begin
      live.delete();
      live_index.delete();
      dram.delete();
      expected.delete();
      add_volume(3, first);
      add_volume(44, second);
      start_phase();
      post(copy(3, 0, 8 * stripe_bytes(first) + 100, 3 * stripe_bytes(first)));
      post(copy(44, 10, 12 * stripe_bytes(second) + 7, 5 * stripe_bytes(second)));
      post(copy(3, 4 * stripe_bytes(first), 12 * stripe_bytes(first), 2 * stripe_bytes(first)));
      post(copy(44, 3 * stripe_bytes(second), 20 * stripe_bytes(second), 3 * stripe_bytes(second)));
      for (int cycle = 0; cycle < 20000; cycle++) begin
        if (round == 0 ? write_log.size() >= 100 : read_log.size() >= 20) begin
          break;
        end
        @(negedge core_clk);
      end

      // assertion between edges
      fraction = 0.2 + 0.3 * round + 0.1 * random_below(2);
      @(posedge core_clk);
      #(core_period * fraction);
      $display("core reset asserted at %0.3f ns with desc_ready %0d cpl_valid %0d awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d, %0d completions in",
               $realtime, desc_ready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready,
               u_port.completed);
      core_rst_n = 0;
      u_port.kill();
      u_port.desc_valid = 0;
      u_port.hold = 1;
      for (int index = 0; index < 64; index++) begin
        volumes[index].valid = 0;
      end

      // the control port refuses volume commands while the core domain is in reset
      for (int poll = 0; poll < 40; poll++) begin
        ahb_read(REG_STATUS, status);
        if (status[0]) begin
          break;
        end
      end
      if (!status[0]) begin
        error("STATUS[0] never showed the core domain in reset");
      end
      ahb_access(1'b1, REG_VOL_CMD, 32'h0000_0003, 3'd2, unused, error_response);
      if (!error_response) begin
        error("VOL_CMD write during the core reset was not refused with ERROR");
      end
      core_cycles(10);

      // a descriptor in the first cycle after the reset ends
      @(negedge core_clk);
      descriptor = copy(3, 0, 2 * stripe_bytes(first), 64);
      u_port.push(descriptor, encode_descriptor(descriptor, 256'h0));
      u_port.hold = 0;
      transfers = u_memory.transfers;
      @(posedge core_clk);
      core_rst_n <= 1;
      wait_done(2000, "descriptor after the core reset");
      if (u_port.completed != 1 || u_memory.transfers != transfers) begin
        error("the descriptor after the core reset did not complete alone, without transfers");
      end
      for (int volume_number = 0; volume_number < 2; volume_number++) begin
        read_entry(6'(live_index[volume_number]), entry);
        if (entry[0]) begin
          error($sformatf("volume %0d still valid after the core reset", live_index[volume_number]));
        end
      end
      check_counters();
    end

    // Shortest core reset in a W burst: edge r alone samples core_rst_n 0, so edge r + 1 is edge 0,
    // and a descriptor offered just before the assertion stays offered across it.
    live.delete();
    live_index.delete();
    dram.delete();
    expected.delete();
    add_volume(0, make_volume(0, 3, 9, 16, 0));
    start_phase();
    u_memory.wready_period = 4;
    post(copy(0, 'h2003, 'h5, 3072));
    for (int cycle = 0; cycle < 20000 && burst_beats != 3; cycle++) begin
      @(negedge core_clk);
    end
    if (burst_beats != 3) begin
      error("shortest core reset: no W burst reached 3 beats");
    end
    descriptor = copy(0, 'h40, 'h1000, 256);
    entry = encode_descriptor(descriptor, 256'h0);
    u_port.desc_data = entry;
    u_port.desc_valid = 1;
    #(core_period * 0.25);
    $display("shortest core reset asserted at %0.3f ns with desc_ready %0d cpl_valid %0d awvalid %0d wvalid %0d arvalid %0d bready %0d rready %0d",
             $realtime, desc_ready, cpl_valid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready);
    core_rst_n = 0;
    u_port.kill();
    u_port.push(descriptor, entry);
    for (int index = 0; index < 64; index++) begin
      volumes[index].valid = 0;
    end
    #0.001;
    check_closed("at the assertion");
    #(core_period * 0.2);
    check_closed("ahead of edge r");
    @(posedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1;
    transfers = u_memory.transfers;
    for (int edge_number = 0; edge_number < 3; edge_number++) begin
      #(core_period * 0.85);
      check_closed($sformatf("edge %0d", edge_number));
      @(posedge core_clk);
      #(core_period * 0.1);
    end
    wait_done(2000, "descriptor offered across the shortest core reset");
    if (u_port.completed != 1 || u_memory.transfers != transfers) begin
      error($sformatf("shortest core reset: %0d completions and %0d AXI bursts after it, expected the offered descriptor alone without transfers",
                      u_port.completed, u_memory.transfers - transfers));
    end
    check_counters();
    u_memory.wready_period = 0;

    // and the engine works again once firmware has written the table
    live.delete();
    live_index.delete();
    dram.delete();
    expected.delete();
    add_volume(3, first);
    add_volume(44, second);
    start_phase();
    post(copy(3, 0, 8 * stripe_bytes(first) + 100, 3 * stripe_bytes(first)));
    post(copy(44, 10, 12 * stripe_bytes(second) + 7, 2 * stripe_bytes(second)));
    post(random_copy(3, 3000, 1'b0));
    check_phase("after the core reset");
  endtask

  // a fab reset of some edges, then a transfer with its address phase at f0. The release comes
  // a little after the last edge, because in Verilator a nonblocking release at the edge itself
  // can reach the design before that edge samples it.
  task automatic access_at_release(int unsigned edges, bit write, bit [11:0] address, bit [31:0] data,
                                   output bit [31:0] read_data);
    bit error_response;
    string kind;
    kind = write ? "write" : "read";
    @(posedge fab_clk);
    #1.0;
    fab_rst_n = 0;
    repeat (edges) @(posedge fab_clk);
    #0.2;
    fab_rst_n = 1;
    ahb_access(write, address, data, 3'd2, read_data, error_response);
    if (error_response || u_ahb.wait_states == 0) begin
      error($sformatf("AHB: %s at 0x%03h with its address phase at f0 after a %0d-edge fab reset ended with response %0d after %0d wait states, expected OKAY after wait states",
                      kind, address, edges, error_response, u_ahb.wait_states));
    end
  endtask

  // a fab reset of some edges asserted in a wait state of a VOL_DATA1 write held behind a
  // VOL_DATA4 write. The manager leaves the transfer at the first edge that samples the reset and
  // drives 0 on hwdata from the next falling edge.
  task automatic reset_in_held_write(int unsigned wait_state, int unsigned edges);
    bit [31:0] words_before [8];
    bit [31:0] words_after [8];
    bit [31:0] command_before;
    bit [31:0] command_after;
    bit [31:0] held;
    bit [31:0] first;
    bit [31:0] second;
    bit first_completed;
    bit second_completed;
    int unsigned waits_seen;
    int unsigned ready_low;
    string what;
    what = $sformatf("a %0d-edge fab reset from wait state %0d of a held write", edges, wait_state);

    // held values
    wait_volume_idle();
    held = 32'(random_data()) | 32'h0000_0001;
    ahb_write(REG_VOL_DATA + 12'h4, held);
    for (int word = 0; word < 8; word++) begin
      ahb_read(REG_VOL_DATA + 12'(4 * word), words_before[word]);
    end
    ahb_read(REG_VOL_CMD, command_before);
    first = words_before[4] ^ (32'(random_data()) | 32'h0000_0010);
    second = held ^ (32'(random_data()) | 32'h0001_0000);

    // write pair and reset
    waits_seen = 0;
    ready_low = 0;
    fork
      u_ahb.write_pair(REG_VOL_DATA + 12'h10, first, REG_VOL_DATA + 12'h4, second, first_completed, second_completed);
      begin
        for (int cycle = 0; cycle < 300; cycle++) begin
          @(negedge fab_clk);
          #0.1;
          if (ahb_htrans == 2'b10 && ahb_haddr == REG_VOL_DATA + 12'h4 && ahb_hreadyout) begin
            break;
          end
        end
        @(posedge fab_clk);
        repeat (wait_state) begin
          @(negedge fab_clk);
          waits_seen += !ahb_hreadyout;
        end
        #0.5;
        fab_rst_n = 0;

        // ahb_hreadyout is sampled 0.25 ns before each edge from the second after the first one
        // that samples fab_rst_n 0 up to and including f0.
        for (int edge_count = 1; edge_count <= edges + 1; edge_count++) begin
          if (edge_count >= 3) begin
            @(negedge fab_clk);
            #1.0;
            ready_low += !ahb_hreadyout;
          end
          @(posedge fab_clk);
          if (edge_count == edges) begin
            #0.2;
            fab_rst_n = 1;
          end
        end
      end
    join
    if (!first_completed || second_completed || waits_seen != wait_state) begin
      error($sformatf("AHB: in %s, VOL_DATA4 write completed %0d, VOL_DATA1 write completed %0d after %0d wait states before the reset, expected 1, 0 and %0d",
                      what, first_completed, second_completed, waits_seen, wait_state));
    end
    if (ready_low != 0) begin
      error($sformatf("AHB: in %s, ahb_hreadyout 0 at %0d edges from the second after the first that samples fab_rst_n 0 up to f0, expected 1",
                      what, ready_low));
    end

    // registers after the reset
    wait_volume_idle();
    ahb_expect(REG_ID, ID_VALUE, $sformatf("ID after %s", what));
    ahb_read(REG_VOL_CMD, command_after);
    if (command_after[8:0] != command_before[8:0]) begin
      error($sformatf("AHB: VOL_CMD reads %08h after %s, expected index and operation of %08h", command_after, what, command_before));
    end
    for (int word = 0; word < 8; word++) begin
      ahb_read(REG_VOL_DATA + 12'(4 * word), words_after[word]);
    end
    $display("after %s: VOL_DATA4 reads %08h, written %08h; VOL_DATA1 reads %08h, held %08h, dropped write %08h",
             what, words_after[4], first, words_after[1], held, second);
    for (int word = 0; word < 8; word++) begin
      bit [31:0] expected;
      expected = word == 4 ? first : words_before[word];
      if (words_after[word] != expected) begin
        error($sformatf("AHB: VOL_DATA%0d reads %08h after %s, expected %08h", word, words_after[word], what, expected));
      end
    end
    check_counters();

    // later write
    ahb_write(REG_VOL_DATA + 12'h4, second);
    ahb_expect(REG_VOL_DATA + 12'h4, second, $sformatf("VOL_DATA1 written after %s", what));
  endtask

  // fab reset alone, during volume table writes, with descriptors running
  task automatic run_fab_reset();
    bit [255:0] old_entry;
    bit [255:0] new_entry;
    bit [255:0] entry;
    bit [31:0] data;
    bit [31:0] count;
    bit [31:0] held;
    bit [31:0] written;
    bit [31:0] first;
    bit [31:0] second;
    bit [31:0] first_read;
    bit first_completed;
    bit second_completed;
    int unsigned wait_before_reset;
    int unsigned reset_edges [2] = '{1, 4};
    int unsigned held_resets [4][2] = '{'{1, 2}, '{1, 4}, '{2, 2}, '{2, 4}};
    bit error_response;
    int unsigned outcome_old;
    int unsigned outcome_new;
    set_timing(0, 10, 4, 10, 6, 0);
    add_volume(20, make_volume(0, 5, 12, 8, 0));
    for (int word = 0; word < 8; word++) begin
      old_entry[32 * word +: 32] = 32'(random_data());
    end
    write_entry(40, old_entry);
    start_phase();
    for (int count = 0; count < 5; count++) begin
      post(random_copy(20, 20000, count % 2));
    end
    outcome_old = 0;
    outcome_new = 0;
    for (int trial = 0; trial < 8; trial++) begin
      for (int word = 0; word < 8; word++) begin
        new_entry[32 * word +: 32] = old_entry[32 * word +: 32] ^ (32'(random_data()) | 32'h0000_1000);
      end
      for (int word = 0; word < 8; word++) begin
        ahb_write(REG_VOL_DATA + 12'(4 * word), new_entry[32 * word +: 32]);
      end
      ahb_write(REG_VOL_CMD, 32'd40);
      @(posedge fab_clk);
      repeat (trial % 5) @(posedge fab_clk);
      #(2.5 * (0.2 + 0.15 * (trial % 4)));
      fab_rst_n = 0;
      repeat (2 + trial % 3) @(posedge fab_clk);
      fab_rst_n <= 1;

      // first cycle after the release
      ahb_access(1'b0, REG_ID, 32'h0, 3'd2, data, error_response);
      if (data != ID_VALUE || error_response) begin
        error($sformatf("AHB: first access after the fab reset read %08h with response %0d", data, error_response));
      end
      $display("fab reset %0d: first access completed with %0d wait states", trial, u_ahb.wait_states);
      wait_volume_idle();
      read_entry(40, entry);
      if (entry == old_entry) begin
        outcome_old++;
      end else if (entry == new_entry) begin
        outcome_new++;
      end else begin
        error($sformatf("volume entry after the fab reset is %064h, neither old %064h nor new %064h",
                        entry, old_entry, new_entry));
      end
      old_entry = entry;
      volumes[40] = decode_volume(entry);
    end
    $display("fab reset: entry read back whole-old %0d times, whole-new %0d times", outcome_old, outcome_new);
    check_phase("fab reset");

    // command in flight, release after the edge
    // The loop above releases fab_rst_n at an edge, and Verilator lets that edge sample the
    // release, so that loop's resets are one edge shorter than written and its first access comes
    // at f1. Here the release comes 0.2 ns after the last edge that samples 0, which puts the ID
    // read's address phase at f0.
    start_phase();
    for (int count = 0; count < 5; count++) begin
      post(random_copy(20, 20000, count % 2));
    end
    outcome_old = 0;
    outcome_new = 0;
    for (int trial = 0; trial < 8; trial++) begin
      int unsigned edges;
      edges = 1 + trial % 3;
      for (int word = 0; word < 8; word++) begin
        new_entry[32 * word +: 32] = old_entry[32 * word +: 32] ^ (32'(random_data()) | 32'h0000_1000);
      end
      for (int word = 0; word < 8; word++) begin
        ahb_write(REG_VOL_DATA + 12'(4 * word), new_entry[32 * word +: 32]);
      end
      ahb_write(REG_VOL_CMD, 32'd40);
      @(posedge fab_clk);
      repeat (trial % 5) @(posedge fab_clk);
      #(2.5 * (0.2 + 0.15 * (trial % 4)));
      fab_rst_n = 0;
      repeat (edges) @(posedge fab_clk);
      #0.2;
      fab_rst_n = 1;

      // first access, address phase at f0
      ahb_access(1'b0, REG_ID, 32'h0, 3'd2, data, error_response);
      if (data != ID_VALUE || error_response || u_ahb.address_waits != 0 || u_ahb.wait_states == 0) begin
        error($sformatf("AHB: ID read at f0 after a %0d-edge fab reset in a volume command gave %08h with response %0d after %0d wait states and %0d address cycles waited, expected %08h and OKAY after wait states, with no address cycle waited",
                        edges, data, error_response, u_ahb.wait_states, u_ahb.address_waits, ID_VALUE));
      end
      $display("fab reset %0d, %0d edges: first access at f0 completed with %0d wait states", trial, edges, u_ahb.wait_states);
      wait_volume_idle();
      read_entry(40, entry);
      if (entry == old_entry) begin
        outcome_old++;
      end else if (entry == new_entry) begin
        outcome_new++;
      end else begin
        error($sformatf("volume entry after a %0d-edge fab reset with the first access at f0 is %064h, neither old %064h nor new %064h",
                        edges, entry, old_entry, new_entry));
      end
      old_entry = entry;
      volumes[40] = decode_volume(entry);
    end
    $display("fab reset, first access at f0: entry read back whole-old %0d times, whole-new %0d times", outcome_old, outcome_new);
    check_phase("fab reset, first access at f0");

    // address phase at f0
    count = 32'(u_port.completed & 16'hffff);
    if (count == 0) begin
      error("fab reset: no completions counted before the reads at f0");
    end
    foreach (reset_edges[index]) begin
      int unsigned edges;
      edges = reset_edges[index];
      access_at_release(edges, 1'b0, REG_CPL_COUNT, 32'h0, data);
      $display("%0d-edge fab reset: CPL_COUNT read at f0 gives %0d after %0d wait states", edges, data, u_ahb.wait_states);
      if (data != count) begin
        error($sformatf("AHB: CPL_COUNT read at f0 after a %0d-edge fab reset gives %0d, expected %0d", edges, data, count));
      end
      ahb_read(REG_VOL_DATA + 12'h8, held);
      written = held ^ (32'(random_data()) | 32'h0000_0100);
      access_at_release(edges, 1'b1, REG_VOL_DATA + 12'h8, written, data);
      $display("%0d-edge fab reset: VOL_DATA2 write of %08h at f0 after %0d wait states", edges, written, u_ahb.wait_states);
      ahb_expect(REG_VOL_DATA + 12'h8, written, $sformatf("VOL_DATA2 written at f0 after a %0d-edge fab reset", edges));
    end

    // reset in a held write
    wait_volume_idle();
    held = 32'(random_data()) | 32'h0000_0001;
    ahb_write(REG_VOL_DATA + 12'h4, held);
    first = 32'(random_data());
    second = held ^ (32'(random_data()) | 32'h0001_0000);
    wait_before_reset = 0;
    fork
      u_ahb.write_pair(REG_VOL_DATA + 12'h10, first, REG_VOL_DATA + 12'h4, second, first_completed, second_completed);
      begin
        // edge E
        for (int cycle = 0; cycle < 300; cycle++) begin
          @(negedge fab_clk);
          #0.1;
          if (ahb_htrans == 2'b10 && ahb_haddr == REG_VOL_DATA + 12'h4 && ahb_hreadyout) begin
            break;
          end
        end
        @(posedge fab_clk);
        @(negedge fab_clk);
        wait_before_reset += !ahb_hreadyout;
        @(negedge fab_clk);
        wait_before_reset += !ahb_hreadyout;
        #0.5;
        fab_rst_n = 0;
        @(posedge fab_clk);
        #0.2;
        fab_rst_n = 1;
      end
    join
    if (!first_completed || second_completed || wait_before_reset != 2) begin
      error($sformatf("fab reset in a held write: VOL_DATA4 write completed %0d, VOL_DATA1 write completed %0d after %0d wait states before the reset, expected 1, 0 and 2",
                      first_completed, second_completed, wait_before_reset));
    end
    wait_volume_idle();
    ahb_read(REG_VOL_DATA + 12'h10, first_read);
    ahb_read(REG_VOL_DATA + 12'h4, data);
    $display("fab reset in a held write: VOL_DATA4 reads %08h, written %08h; VOL_DATA1 reads %08h, held %08h, dropped write %08h",
             first_read, first, data, held, second);
    if (first_read != first) begin
      error($sformatf("AHB: VOL_DATA4 reads %08h after a one-edge fab reset in the next write, expected %08h", first_read, first));
    end
    if (data != held) begin
      error($sformatf("AHB: VOL_DATA1 reads %08h after a one-edge fab reset in the wait states of its write, expected %08h",
                      data, held));
    end
    check_counters();

    // longer resets in a held write
    foreach (held_resets[index]) begin
      reset_in_held_write(held_resets[index][0], held_resets[index][1]);
    end
  endtask

  // AHB registers
  task automatic run_registers();
    bit [31:0] data;
    bit [255:0] entry;
    bit [255:0] written [3];
    bit [5:0] indices [3] = '{6'd0, 6'd63, 6'd37};
    bit error_response;
    bit idle_seen;
    bit completed;
    bit [11:0] unused_offsets [6] = '{12'h00c, 12'h010, 12'h01c, 12'h048, 12'h100, 12'hffc};
    set_timing(0, 0, 4, 8, 4, 0);

    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_expect(REG_STATUS, 32'h0000_0002, "STATUS after reset");
    ahb_expect(REG_CPL_COUNT, 0, "CPL_COUNT after reset");
    ahb_expect(REG_ERR_COUNT, 0, "ERR_COUNT after reset");

    // held entry, then entries through the table
    for (int word = 0; word < 8; word++) begin
      entry[32 * word +: 32] = 32'(random_data());
      ahb_write(REG_VOL_DATA + 12'(4 * word), entry[32 * word +: 32]);
    end
    for (int word = 0; word < 8; word++) begin
      ahb_expect(REG_VOL_DATA + 12'(4 * word), entry[32 * word +: 32], "VOL_DATA");
    end
    foreach (indices[number]) begin
      written[number] = {random_beat()};
      write_entry(indices[number], written[number]);
    end
    foreach (indices[number]) begin
      read_entry(indices[number], entry);
      if (entry != written[number]) begin
        error($sformatf("volume entry %0d reads back %064h, written %064h", indices[number], entry, written[number]));
      end
      ahb_expect(REG_VOL_CMD, {23'h0, 1'b1, 2'b00, indices[number]}, "VOL_CMD after a read command");
    end

    // ERROR responses
    for (int size = 0; size < 4; size++) begin
      if (size != 2) begin
        ahb_access(1'b0, REG_ID, 32'h0, 3'(size), data, error_response);
        if (!error_response) begin
          error($sformatf("AHB: read with hsize %0d not refused", size));
        end
        ahb_access(1'b1, REG_VOL_DATA, 32'h0, 3'(size), data, error_response);
        if (!error_response) begin
          error($sformatf("AHB: write with hsize %0d not refused", size));
        end
      end
    end
    foreach (indices[offset]) begin
      ahb_access(1'b0, REG_STATUS + 12'(offset + 1), 32'h0, 3'd2, data, error_response);
      if (!error_response) begin
        error($sformatf("AHB: unaligned read at 0x%03h not refused", REG_STATUS + 12'(offset + 1)));
      end
    end
    ahb_expect(REG_VOL_DATA, written[2][31:0], "VOL_DATA0 after refused writes");

    // commands and data writes while a command is busy
    begin
      bit [255:0] other;
      bit [255:0] readback;
      other = {random_beat()};
      write_entry(22, other);
      entry = {random_beat()};
      for (int word = 0; word < 8; word++) begin
        ahb_write(REG_VOL_DATA + 12'(4 * word), entry[32 * word +: 32]);
      end
      ahb_write(REG_VOL_CMD, 32'd21);
      ahb_access(1'b1, REG_VOL_CMD, 32'd22, 3'd2, data, error_response);
      if (!error_response) begin
        error("AHB: VOL_CMD write while busy not refused");
      end
      ahb_access(1'b1, REG_VOL_DATA + 12'h4, 32'hdead_beef, 3'd2, data, error_response);
      if (!error_response) begin
        error("AHB: VOL_DATA write while busy not refused");
      end
      wait_volume_idle();
      volumes[21] = decode_volume(entry);
      read_entry(21, readback);
      if (readback != entry) begin
        error($sformatf("volume entry 21 reads back %064h, written %064h", readback, entry));
      end
      read_entry(22, readback);
      if (readback != other) begin
        error($sformatf("volume entry 22 reads back %064h after a refused command, written %064h", readback, other));
      end
    end

    // the valid flop of entry 63 holds while other entries are written
    begin
      bit [255:0] last;
      bit [255:0] readback;
      last = {random_beat()};
      last[0] = 1;
      write_entry(63, last);
      write_entry(62, {random_beat()});
      write_entry(0, {random_beat()});
      read_entry(63, readback);
      if (readback != last) begin
        error($sformatf("volume entry 63 reads back %064h after writes of entries 62 and 0, written %064h", readback, last));
      end
    end

    // unused offsets, and transfers that are not selected
    foreach (unused_offsets[number]) begin
      ahb_write(unused_offsets[number], 32'hffff_ffff);
      ahb_expect(unused_offsets[number], 0, $sformatf("offset 0x%03h", unused_offsets[number]));
    end
    ahb_write(REG_VOL_DATA, 32'h1234_5678);
    u_ahb.transfer(1'b0, 2'b10, 1'b1, REG_VOL_DATA, 32'h0bad_0bad, 3'd2, data, error_response, completed);
    u_ahb.transfer(1'b1, 2'b00, 1'b1, REG_VOL_DATA, 32'h0bad_0bad, 3'd2, data, error_response, completed);
    ahb_expect(REG_VOL_DATA, 32'h1234_5678, "VOL_DATA0 after unselected and idle transfers");
    if (!busy_seen) begin
      error("AHB: VOL_CMD never read busy after a command");
    end

    // counters and the idle flag with descriptors
    add_volume(4, make_volume(1, 8, 11, 8, 0));
    start_phase();
    post(copy(4, 0, 4 * stripe_bytes(live[0]), 3 * stripe_bytes(live[0])));
    post(copy(4, 0, 4 * stripe_bytes(live[0]), 0));
    post(copy(4, 100, 5000, 3000));
    post(copy(50, 0, 64, 64));
    idle_seen = 0;
    for (int poll = 0; poll < 4; poll++) begin
      ahb_read(REG_STATUS, data);
      if (!data[1]) begin
        idle_seen = 1;
      end
    end
    if (!idle_seen) begin
      error("STATUS[1] showed the engine idle while descriptors ran");
    end
    check_phase("registers");
  endtask

  // random descriptors on random volumes, moderate back-pressure
  task automatic run_random();
    set_timing(15, 20, 4, 24, 10, 20);
    add_volume(24, make_volume(1, 4 + random_below(13), 9 + random_below(4), 6, random_below(3)));
    add_volume(25, make_volume(0, 3 + random_below(14), 9 + random_below(4), 6, random_below(3)));
    add_volume(26, make_volume(1, 5, 9, 32, 0));
    start_phase();
    for (int count = 0; count < 30; count++) begin
      int unsigned which;
      which = random_below(3);
      if (count % 10 == 9) begin
        post(copy(26, 0, 0, 100));
      end else begin
        post(random_copy(live_index[which], which == 2 ? 3000 : stripe_bytes(live[which]) + 1000, random_below(4) == 0));
      end
    end
    check_phase("random");
  endtask

  // The known answers are the check value of "123456789" and the four 32-byte CRC examples of the
  // Internet Small Computer Systems Interface (iSCSI) specification, appendix B.4. They are placed
  // as source bytes across beat, strip and stripe boundaries and copied to destinations that start
  // and end at other byte lanes.
  task automatic post_known_answers(volume_t six, volume_t five, volume_t wide, volume_t plain);
    bit [7:0] digits [$];
    bit [7:0] zeros [$];
    bit [7:0] ones [$];
    bit [7:0] ascending [$];
    bit [7:0] descending [$];
    string text;
    text = "123456789";
    for (int index = 0; index < text.len(); index++) begin
      digits.push_back(text[index]);
    end
    for (int index = 0; index < 32; index++) begin
      zeros.push_back(8'h00);
      ones.push_back(8'hff);
      ascending.push_back(8'(index));
      descending.push_back(8'(31 - index));
    end

    place_bytes(six, 508, digits);
    place_bytes(six, 4 * 2048 + 96, zeros);
    place_bytes(five, 2 * 4096 + 1024 - 13, ones);
    place_bytes(five, 5 * 4096 + 4096 - 16, ascending);
    place_bytes(five, 3 * 4096 + 40, descending);
    place_bytes(wide, 8192 - 4, digits);
    place_bytes(plain, 96, zeros);

    post_known(copy(40, 508, 3 * 2048 + 29, 9), 32'he306_9283);
    post_known(copy(40, 508, 6 * 2048 + 64 + 7, 9), 32'he306_9283);
    post_known(copy(40, 4 * 2048 + 96, 7 * 2048 + 64, 32), 32'h8a91_36aa);
    post_known(copy(40, 4 * 2048 + 96, 7 * 2048 + 512 + 200, 32), 32'h8a91_36aa);
    post_known(copy(41, 2 * 4096 + 1024 - 13, 8 * 4096 + 3, 32), 32'h62a8_ab43);
    post_known(copy(41, 5 * 4096 + 4096 - 16, 9 * 4096 + 2048 - 7, 32), 32'h46dd_794e);
    post_known(copy(41, 3 * 4096 + 40, 11 * 4096 - 20, 32), 32'h113f_db5c);
    post_known(copy(43, 8192 - 4, 2 * 8192 + 4096 - 5, 9), 32'he306_9283);
    post_known(copy(42, 96, 5 * 1024 + 1, 32), 32'h8a91_36aa);
  endtask

  // CRC-32C of the completion word
  task automatic run_crc();
    volume_t six;
    volume_t five;
    volume_t plain;
    volume_t wide;
    volume_t bad;
    descriptor_t descriptor;
    descriptor_t full;
    descriptor_t partial;
    bit [31:0] status;
    int unsigned transfers;
    set_timing(0, 10, 4, 12, 6, 0);
    six = make_volume(1, 6, 9, 24, 0);
    six.crc_enable = 1;
    five = make_volume(0, 5, 10, 12, 0);
    five.crc_enable = 1;
    plain = make_volume(1, 4, 9, 16, 0);
    plain.crc_enable = 0;
    wide = make_volume(0, 3, 12, 4, 0);
    wide.crc_enable = 1;
    add_volume(40, six);
    add_volume(41, five);
    add_volume(42, plain);
    add_volume(43, wide);

    start_phase();
    post_known_answers(six, five, wide, plain);
    check_phase("CRC known answers");
    check_known("CRC known answers");

    // Every first and last strobed byte, within one beat and across two to four beats. Sources lie
    // in the lower half of a volume and destinations in the upper half.
    set_timing(5, 10, 4, 16, 8, 5);
    start_phase();
    for (int unsigned low = 0; low < 32; low++) begin
      int unsigned index;
      volume_t volume;
      longint unsigned half;
      longint unsigned length;
      longint unsigned high;
      longint unsigned source;
      longint unsigned destination;
      index = 40 + low % 2;
      volume = volumes[index];
      half = volume_bytes(volume) / 2;
      length = 1 + (7 * low) % (32 - low);
      source = random_data() % (half - length);
      destination = half + 32 * ((low * 389) % (half / 32 - 4)) + low;
      post(copy(index, source, destination, length));
      index = 41 - low % 2;
      volume = volumes[index];
      half = volume_bytes(volume) / 2;
      high = (11 * low + 5) % 32;
      length = (1 + low % 3) * 32 + high - low + 1;
      source = random_data() % (half - length);
      destination = half + 32 * ((low * 577 + 13) % (half / 32 - 8)) + low;
      post(copy(index, source, destination, length));
      if (low % 4 == 3) begin
        post(copy(42, random_data() % 4000, 8 * 1024 + low, 40));
      end
    end
    check_phase("CRC strobe edges");

    // full and partial stripes, multi-stripe copies on all four channels, and the enable clear
    set_timing(10, 20, 4, 20, 10, 10);
    start_phase();
    full = copy(40, 0, 12 * 2048, 3 * 2048);
    partial = copy(40, 0, 16 * 2048 + 13, 3 * 2048);
    post(full);
    post(copy(42, 0, 8 * 1024, 3 * 1024));
    post(partial);
    post(copy(41, 4096 + 7, 6 * 4096 + 19, 2 * 4096 + 1500));
    post(copy(43, 0, 2 * 8192, 8192));
    post(copy(42, 77, 12 * 1024 + 300, 1500));
    post(copy(43, 8192 + 100, 3 * 8192 + 4000, 5000));
    post(random_copy(40, 3000, 1'b1));
    post(random_copy(41, 6000, 1'b0));
    post(random_copy(42, 2000, 1'b0));
    check_phase("CRC full and partial stripes");
    if (u_port.received_crc[full.tag] != u_port.received_crc[partial.tag] ||
        (FINAL_REVISION && u_port.received_crc[full.tag] == 0)) begin
      error($sformatf("CRC: full-stripe copy gave %08h and read-modify-write copy of the same source %08h",
                      u_port.received_crc[full.tag], u_port.received_crc[partial.tag]));
    end

    // the enable is taken per descriptor from the entry
    six.crc_enable = 0;
    write_entry(40, encode_volume(six, 256'h0));
    start_phase();
    post(copy(40, 2048 + 5, 14 * 2048 + 60, 3000));
    post(copy(41, 100, 7 * 4096, 200));
    post(copy(40, 3 * 2048, 20 * 2048, 2048));
    check_phase("CRC enable cleared");
    six.crc_enable = 1;
    write_entry(40, encode_volume(six, 256'h0));
    start_phase();
    post(copy(40, 2048 + 5, 14 * 2048 + 60, 3000));
    post(copy(42, 100, 14 * 1024, 200));
    check_phase("CRC enable set again");

    // error descriptors on an enabled volume give the word 0 and no transfer
    set_timing(0, 10, 4, 12, 6, 0);
    bad = six;
    bad.valid = 0;
    write_entry(44, encode_volume(bad, 256'h0));
    start_phase();
    transfers = u_memory.transfers;
    descriptor = copy(40, 0, 4096, 64);
    descriptor.opcode = 2;
    post_known(descriptor, 32'h0);
    post_known(copy(44, 0, 4096, 64), 32'h0);
    post_known(copy(40, volume_bytes(six) - 10, 0, 20), 32'h0);
    post_known(copy(40, 0, 4096, 0), 32'h0);
    post_known(copy(40, 1000, 1010, 100), 32'h0);
    wait_done(20000, "CRC error descriptors");
    if (u_memory.transfers != transfers) begin
      error($sformatf("CRC error descriptors issued %0d AXI bursts", u_memory.transfers - transfers));
    end
    check_phase("CRC error descriptors");
    check_known("CRC error descriptors");

    // read and write errors, with the word over the bytes as received
    start_phase();
    read_error[beat_of(data_address(six, 8 * 2048 + 512 + 64))] = 2;
    post(copy(40, 8 * 2048, 20 * 2048, 2048));
    read_error[beat_of(data_address(six, 9 * 2048 + 128))] = 3;
    post(copy(40, 9 * 2048 + 70, 21 * 2048 + 2 * 512 + 9, 200));
    read_error[beat_of(parity_address(six, 22, 1'b0, 64))] = 2;
    post(copy(40, 10 * 2048 + 5, 22 * 2048 + 40, 300));
    write_error[beat_of(data_address(six, 23 * 2048 + 32))] = 2;
    post(copy(40, 11 * 2048, 23 * 2048, 300));
    read_error[beat_of(data_address(five, 4 * 4096 + 1000))] = 2;
    post(copy(41, 4 * 4096 + 1000, 10 * 4096 + 1024 - 20, 100));
    check_phase("CRC with AXI errors");
    read_error.delete();
    write_error.delete();

    // core reset in mid-descriptor on every channel, then known answers from the initial value
    set_timing(0, 10, 4, 10, 6, 0);
    start_phase();
    post(copy(40, 0, 12 * 2048 + 100, 6 * 2048));
    post(copy(41, 0, 6 * 4096 + 7, 4 * 4096));
    post(copy(43, 5, 2 * 8192 + 3, 8192 + 100));
    post(copy(40, 6 * 2048 + 17, 19 * 2048, 4 * 2048));
    for (int cycle = 0; cycle < 20000 && write_log.size() < 150; cycle++) begin
      @(negedge core_clk);
    end
    @(posedge core_clk);
    #(core_period * 0.35);
    $display("CRC: core reset asserted at %0.3f ns with %0d of %0d descriptors completed, %0d W beats",
             $realtime, u_port.completed, u_port.accepted, write_log.size());
    if (u_port.accepted - u_port.completed < 4) begin
      error($sformatf("CRC: %0d descriptors in flight at the core reset, expected 4", u_port.accepted - u_port.completed));
    end
    core_rst_n = 0;
    u_port.kill();
    u_port.desc_valid = 0;
    u_port.hold = 1;
    for (int index = 0; index < 64; index++) begin
      volumes[index].valid = 0;
    end
    for (int poll = 0; poll < 40; poll++) begin
      ahb_read(REG_STATUS, status);
      if (status[0]) begin
        break;
      end
    end
    core_cycles(10);
    @(posedge core_clk);
    core_rst_n <= 1;
    for (int poll = 0; poll < 40; poll++) begin
      ahb_read(REG_STATUS, status);
      if (!status[0]) begin
        break;
      end
    end
    if (status[0]) begin
      error("CRC: STATUS[0] still shows the core domain in reset after the release");
    end
    live.delete();
    live_index.delete();
    dram.delete();
    expected.delete();
    add_volume(40, six);
    add_volume(41, five);
    add_volume(42, plain);
    add_volume(43, wide);
    @(negedge core_clk);
    u_port.hold = 0;
    start_phase();
    post_known_answers(six, five, wide, plain);
    post(copy(40, 2048 + 5, 14 * 2048 + 60, 3000));
    post(copy(41, 4096 + 7, 6 * 4096 + 19, 4096));
    check_phase("CRC after the core reset");
    check_known("CRC after the core reset");
  endtask

  // dispatch
  initial begin
    string test;
    longint unsigned seed;
    clear_state();
    checks_on = 0;
    core_rst_n = 0;
    fab_rst_n = 0;
    region = 0;
    next_tag = 0;
    busy_seen = 0;
    live.delete();
    live_index.delete();
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    for (int index = 0; index < test.len(); index++) begin
      seed = seed * 131 + test[index];
    end
    data_seed ^= seed * 64'h9e37_79b9_7f4a_7c15;
    u_memory.random_state ^= seed * 64'hc2b2_ae3d_27d4_eb4f;
    u_port.random_state ^= seed * 64'h1656_67b1_9e37_79f9;
    if (FINAL_REVISION) begin
      $display("revision final");
    end else begin
      $display("revision base");
    end
    self_test();
    power_on();
    case (test)
      "workload":          run_workload();
      "raid5":             run_raid5();
      "rmw":               run_rmw();
      "locks":             run_locks();
      "backpressure":      run_backpressure();
      "axi_errors":        run_axi_errors();
      "descriptor_errors": run_descriptor_errors();
      "core_reset":        run_core_reset();
      "fab_reset":         run_fab_reset();
      "registers":         run_registers();
      "random":            run_random();
      "crc":               run_crc();
      default:             error($sformatf("unknown test %s", test));
    endcase
    $display("FIGURE cycles %0d", core_cycle);
    finish_run();
  end

  // watchdog
  initial begin
    #2000000;
    error("watchdog: run not finished after 2 ms");
    finish_run();
  end

endmodule
