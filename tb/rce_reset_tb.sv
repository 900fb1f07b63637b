`timescale 1ns/1ps

module rce_reset_tb;

  // clocks, fab_clk offset so that no two edges meet
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // resets and idle inputs
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [255:0] desc_data = '0;
  logic         cpl_ready = 1'b1;
  logic         m_axi_awready = 1'b1;
  logic         m_axi_wready = 1'b1;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_arready = 1'b1;
  logic [3:0]   m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'd0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = '0;
  logic [3:0]   ahb_hprot = '0;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic [19:0]  scan_in = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  logic         desc_ready;
  logic         cpl_valid;
  logic [63:0]  cpl_data;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [19:0]  scan_out;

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
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // A lone subordinate drives HREADY back to itself. An unknown HREADYOUT is taken as 1, so that
  // no input of the block is ever unknown, and is reported by the check below.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  // control outputs
  // The seven core handshake pins and the two AHB response pins. Data, IDs, lengths, strobes,
  // m_axi_wlast and scan_out only qualify a transfer and are reported, not judged.
  localparam int CONTROLS = 9;
  localparam int HANDSHAKES = 7;
  localparam int NOTES = 2;

  logic [CONTROLS-1:0] control;
  logic [NOTES-1:0]    note_x;

  assign control = {ahb_hresp, ahb_hreadyout, m_axi_rready, m_axi_arvalid, m_axi_bready,
                    m_axi_wvalid, m_axi_awvalid, cpl_valid, desc_ready};
  assign note_x = {^scan_out === 1'bx, m_axi_wlast === 1'bx};

  function automatic string control_name(input int index);
    case (index)
      0: return "desc_ready";
      1: return "cpl_valid";
      2: return "m_axi_awvalid";
      3: return "m_axi_wvalid";
      4: return "m_axi_bready";
      5: return "m_axi_arvalid";
      6: return "m_axi_rready";
      7: return "ahb_hreadyout";
      default: return "ahb_hresp";
    endcase
  endfunction

  function automatic string note_name(input int index);
    return index == 0 ? "m_axi_wlast" : "scan_out";
  endfunction

  // check state
  logic   checking = 1'b0;
  string  phase = "initial reset";
  int     errors = 0;
  int     samples = 0;
  logic [CONTROLS-1:0] known = '0;
  logic [CONTROLS-1:0] reported = '0;
  logic [CONTROLS-1:0] reported_open = '0;
  real    known_from [CONTROLS];
  int     note_count [NOTES];
  real    note_first [NOTES];

  initial begin
    for (int i = 0; i < NOTES; i++) begin
      note_count[i] = 0;
      note_first[i] = 0.0;
    end
  end

  // time since which each output is known
  task automatic update_known();
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] === 1'bx || control[i] === 1'bz) begin
        known[i] = 1'b0;
      end else if (!known[i]) begin
        known[i] = 1'b1;
        known_from[i] = $realtime;
      end
    end
  endtask

  initial begin
    #0.001;
    update_known();
  end

  always @(control) begin
    update_known();
  end

  task automatic check_controls();
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      if (control[i] === 1'bx || control[i] === 1'bz) begin
        errors++;
        if (!reported[i]) begin
          reported[i] = 1'b1;
          $display("FAIL control output %s is %b at %0.3f ns (%s)", control_name(i), control[i],
                   $realtime, phase);
        end
      end
    end
    if (!core_rst_n) begin
      for (int i = 0; i < HANDSHAKES; i++) begin
        if (control[i] !== 1'b0) begin
          errors++;
          if (!reported_open[i]) begin
            reported_open[i] = 1'b1;
            $display("FAIL handshake output %s is %b at %0.3f ns while core_rst_n is 0 (%s)",
                     control_name(i), control[i], $realtime, phase);
          end
        end
      end
    end
    for (int i = 0; i < NOTES; i++) begin
      if (note_x[i]) begin
        if (note_count[i] == 0) begin
          note_first[i] = $realtime;
        end
        note_count[i]++;
      end
    end
  endtask

  // sample at both edges of both clocks
  always @(core_clk or fab_clk) begin
    if (checking) begin
      check_controls();
    end
  end

  // AXI subordinate
  // A memory of three 16 KB disks, the volume's, which starts with a pattern of its addresses.
  // Write beats wait until their AW is there, in either order. ARESETn is core_rst_n, so
  // everything outstanding is dropped with it. An unknown address, length, ID or last flag on a
  // transfer is counted as a failure and replaced, so that no input of the block becomes unknown.
  localparam int BURSTS = 64;
  localparam int MEMORY_BEATS = 1536;

  logic [255:0] memory [MEMORY_BEATS];
  logic [34:0]  read_address [BURSTS];
  logic [7:0]   read_length [BURSTS];
  logic [34:0]  write_address [BURSTS];
  logic [3:0]   write_id [BURSTS];
  logic [255:0] beat_data [BURSTS];
  logic [31:0]  beat_strobes [BURSTS];
  logic         beat_last [BURSTS];
  logic [3:0]   response_id [BURSTS];
  int           read_head = 0;
  int           read_tail = 0;
  int           read_beat = 0;
  int           address_head = 0;
  int           address_tail = 0;
  int           beat_head = 0;
  int           beat_tail = 0;
  int           write_beat = 0;
  int           response_head = 0;
  int           response_tail = 0;
  int           reads = 0;
  int           writes = 0;
  int           write_beats = 0;
  int           responses = 0;

  // no new R or B beat while stall is set, and every ready low
  logic         stall = 1'b0;

  function automatic logic [255:0] initial_beat(input int beat);
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[32 * w +: 32] = 32'(beat) * 32'h9e37_79b1 ^ 32'(w) * 32'h85eb_ca77 ^ 32'hc0de_0000;
    end
    return value;
  endfunction

  initial begin
    for (int beat = 0; beat < MEMORY_BEATS; beat++) begin
      memory[beat] = initial_beat(beat);
    end
    for (int burst = 0; burst < BURSTS; burst++) begin
      read_address[burst] = '0;
    end
  end

  // unknown data bits are stored as 0
  function automatic logic [7:0] known_byte(input logic [7:0] value);
    for (int b = 0; b < 8; b++) begin
      value[b] = value[b] === 1'b1;
    end
    return value;
  endfunction

  function automatic logic [34:0] beat_address(input logic [39:0] address, input string channel);
    if (^address === 1'bx || address[39:5] >= MEMORY_BEATS) begin
      errors++;
      $display("FAIL %s at address %h outside the memory at %0.3f ns", channel, address, $realtime);
      return 35'd0;
    end
    return address[39:5];
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_head = 0;
      read_tail = 0;
      read_beat = 0;
      address_head = 0;
      address_tail = 0;
      beat_head = 0;
      beat_tail = 0;
      write_beat = 0;
      response_head = 0;
      response_tail = 0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      m_axi_bvalid <= 1'b0;
    end else begin
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        if (^m_axi_arlen === 1'bx) begin
          errors++;
          $display("FAIL AR with an unknown length at %0.3f ns", $realtime);
        end
        read_address[read_tail % BURSTS] = beat_address(m_axi_araddr, "AR");
        read_length[read_tail % BURSTS] = (^m_axi_arlen === 1'bx) ? 8'd0 : m_axi_arlen;
        read_tail++;
        reads++;
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        if (m_axi_rlast) begin
          read_head++;
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end
      if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
        if (^m_axi_awid === 1'bx) begin
          errors++;
          $display("FAIL AW with an unknown ID at %0.3f ns", $realtime);
        end
        write_address[address_tail % BURSTS] = beat_address(m_axi_awaddr, "AW");
        write_id[address_tail % BURSTS] = (^m_axi_awid === 1'bx) ? 4'd0 : m_axi_awid;
        address_tail++;
        writes++;
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
        if (m_axi_wlast === 1'bx) begin
          errors++;
          $display("FAIL W beat with an unknown last flag at %0.3f ns", $realtime);
        end
        beat_data[beat_tail % BURSTS] = m_axi_wdata;
        beat_strobes[beat_tail % BURSTS] = m_axi_wstrb;
        beat_last[beat_tail % BURSTS] = m_axi_wlast === 1'b1;
        beat_tail++;
        write_beats++;
      end

      // W beats into memory in AW order
      while (beat_head != beat_tail && address_head != address_tail) begin
        logic [34:0] address;
        address = write_address[address_head % BURSTS] + 35'(write_beat);
        for (int lane = 0; lane < 32; lane++) begin
          if (beat_strobes[beat_head % BURSTS][lane] === 1'b1 && address < MEMORY_BEATS) begin
            memory[address][8 * lane +: 8] = known_byte(beat_data[beat_head % BURSTS][8 * lane +: 8]);
          end
        end
        write_beat++;
        if (beat_last[beat_head % BURSTS]) begin
          response_id[response_tail % BURSTS] = write_id[address_head % BURSTS];
          address_head++;
          response_tail++;
          write_beat = 0;
        end
        beat_head++;
      end

      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        response_head++;
        responses++;
      end
      m_axi_rvalid <= read_head != read_tail && (!stall || m_axi_rvalid && m_axi_rready !== 1'b1);
      m_axi_rlast <= read_head != read_tail && read_beat == read_length[read_head % BURSTS];
      m_axi_rdata <= memory[(read_address[read_head % BURSTS] + 35'(read_beat)) % MEMORY_BEATS];
      m_axi_bvalid <= response_head != response_tail && (!stall || m_axi_bvalid && m_axi_bready !== 1'b1);
      m_axi_bid <= response_id[response_head % BURSTS];
    end
  end

  // fab traffic
  // Register reads, and a VOL_CMD read of entry 5 in every round, which crosses to the core
  // domain. VOL_CMD while the core domain is in reset gets ERROR, which exercises hresp. After a
  // core reset the volume entry is written again before copies are posted.
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] VOL_CMD = 12'h008;
  localparam logic [11:0] VOL_DATA = 12'h020;
  localparam logic [11:0] CPL_COUNT = 12'h040;
  localparam logic [11:0] ERR_COUNT = 12'h044;
  localparam logic [5:0]  VOLUME = 6'd5;

  logic        fab_traffic = 1'b0;
  logic        program_due = 1'b0;
  logic        volume_ready = 1'b0;
  logic        transfer_done;
  logic        transfer_error;
  logic [31:0] transfer_data;
  logic [31:0] volume_word [8];
  int          accesses = 0;
  int          refusals = 0;

  // RAID 5 on 3 disks, 512-byte strips, a 16 KB disk stride, base 0 and 16 stripes
  initial begin
    for (int w = 0; w < 8; w++) begin
      volume_word[w] = 32'd0;
    end
    volume_word[0] = {2'd0, 6'd14, 4'd0, 4'd9, 3'd0, 5'd3, 6'd0, 1'b0, 1'b1};
    volume_word[3] = 32'd16;
  end

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwrite <= 1'b0;
  endtask

  // The address phase is driven at once and taken at the next edge with HREADY, and the task
  // returns at the edge that ends the data phase. A fab reset abandons the transfer.
  task automatic ahb_transfer(input logic [11:0] address, input logic write,
                              input logic [31:0] data);
    transfer_done = 1'b0;
    if (!fab_rst_n) begin
      return;
    end
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    @(posedge fab_clk);
    while (fab_rst_n && !ahb_hready) begin
      @(posedge fab_clk);
    end
    ahb_idle();
    ahb_hwdata <= data;
    if (!fab_rst_n) begin
      return;
    end
    @(posedge fab_clk);
    while (fab_rst_n && !ahb_hready) begin
      @(posedge fab_clk);
    end
    if (!fab_rst_n) begin
      ahb_idle();
      return;
    end
    transfer_done = 1'b1;
    transfer_error = ahb_hresp !== 1'b0;
    transfer_data = ahb_hrdata;
    accesses++;
    if (transfer_error) begin
      refusals++;
    end
  endtask

  // wait for STATUS to show the core out of reset and no volume command busy
  task automatic wait_command_free();
    for (int poll = 0; poll < 100 && fab_rst_n; poll++) begin
      ahb_transfer(STATUS, 1'b0, 32'd0);
      if (transfer_done && transfer_data[0] === 1'b0 && transfer_data[2] === 1'b0) begin
        return;
      end
    end
  endtask

  task automatic program_volume();
    wait_command_free();
    for (int w = 0; w < 8; w++) begin
      ahb_transfer(VOL_DATA + 12'(4 * w), 1'b1, volume_word[w]);
    end
    ahb_transfer(VOL_CMD, 1'b1, {26'd0, VOLUME});
    if (!transfer_done || transfer_error) begin
      return;
    end
    wait_command_free();
    if (transfer_done && core_rst_n) begin
      program_due = 1'b0;
      volume_ready = 1'b1;
    end
  endtask

  initial begin
    forever begin
      @(posedge fab_clk or posedge fab_rst_n);
      if (fab_traffic && fab_rst_n) begin
        if (program_due) begin
          program_volume();
        end
        ahb_transfer(STATUS, 1'b0, 32'd0);
        ahb_transfer(CPL_COUNT, 1'b0, 32'd0);
        ahb_transfer(VOL_CMD, 1'b1, {23'd0, 1'b1, 2'd0, VOLUME});
        ahb_transfer(ERR_COUNT, 1'b0, 32'd0);
      end
    end
  end

  // core traffic
  // One descriptor at a time, held until taken, with a gap after each so that the queue head
  // is refilled. Until the volume is written every descriptor has a bad opcode. After that
  // they rotate between a 512-byte read-modify-write copy, a full-stripe copy and a bad opcode.
  logic core_traffic = 1'b0;
  int   descriptors = 0;
  int   completions = 0;
  int   completions_ok = 0;

  // status of each tag's last completion
  logic       tag_done [256];
  logic [3:0] tag_status [256];

  initial begin
    for (int tag = 0; tag < 256; tag++) begin
      tag_done[tag] = 1'b0;
      tag_status[tag] = 4'd0;
    end
  end

  always @(posedge core_clk) begin
    if (cpl_valid === 1'b1 && cpl_ready) begin
      completions++;
      if (cpl_data[11:8] === 4'd0) begin
        completions_ok++;
      end
      if (^cpl_data[7:0] !== 1'bx) begin
        tag_done[cpl_data[7:0]] = 1'b1;
        tag_status[cpl_data[7:0]] = cpl_data[11:8];
      end
    end
    cpl_ready <= (~cpl_ready | ~core_traffic) & ~stall;
  end

  task automatic offer_descriptor();
    int kind = volume_ready ? descriptors % 3 : 2;
    desc_data <= '0;
    desc_data[3:0] <= kind == 2 ? 4'd0 : 4'd1;
    desc_data[15:8] <= 8'(descriptors);
    desc_data[21:16] <= VOLUME;
    desc_data[63:32] <= kind == 1 ? 32'd1024 : 32'd512;
    desc_data[103:64] <= kind == 1 ? 40'd1024 : 40'd0;
    desc_data[167:128] <= kind == 1 ? 40'd4096 : 40'd2048;
    desc_valid <= 1'b1;
    @(posedge core_clk);
    while (desc_ready !== 1'b1) begin
      @(posedge core_clk);
    end
    desc_valid <= 1'b0;
    descriptors++;
  endtask

  initial begin
    forever begin
      @(posedge core_clk or posedge core_rst_n);
      if (core_traffic && core_rst_n) begin
        offer_descriptor();
        repeat (24) @(posedge core_clk);
      end
    end
  end

  // release and assertion at fixed offsets from an edge
  task automatic release_core();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic release_fab();
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
  endtask

  task automatic assert_core();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    #0.05;
    check_controls();
  endtask

  task automatic assert_fab();
    @(posedge fab_clk);
    #0.7;
    fab_rst_n = 1'b0;
    #0.05;
    check_controls();
  endtask

  // phases
  // A phase after a reset must pass traffic on the ports of the domain that left it.
  logic need_core = 1'b0;
  logic need_fab = 1'b0;
  int   phase_descriptors = 0;
  int   phase_completions = 0;
  int   phase_reads = 0;
  int   phase_responses = 0;
  int   phase_accesses = 0;

  task automatic start_phase(input string name, input logic core_traffic_due,
                             input logic fab_traffic_due);
    int taken = descriptors - phase_descriptors;
    int returned = completions - phase_completions;
    int read_bursts = reads - phase_reads;
    int write_responses = responses - phase_responses;
    int transferred = accesses - phase_accesses;
    if (checking) begin
      $display("phase %-17s to %8.3f ns: %0d descriptors, %0d completions, %0d AR, %0d B, %0d AHB",
               phase, $realtime, taken, returned, read_bursts, write_responses, transferred);
    end
    if (need_core && (taken == 0 || returned == 0 || read_bursts == 0
                      || write_responses == 0)) begin
      errors++;
      $display("FAIL the core ports passed no descriptor, completion, AR or B in phase %s", phase);
    end
    if (need_fab && transferred == 0) begin
      errors++;
      $display("FAIL the AHB port passed no transfer in phase %s", phase);
    end
    phase_descriptors = descriptors;
    phase_completions = completions;
    phase_reads = reads;
    phase_responses = responses;
    phase_accesses = accesses;
    need_core = core_traffic_due;
    need_fab = fab_traffic_due;
    phase = name;
  endtask

`ifndef RESET_SIM_NETLIST

  // directed cases
  // Each starts from a core reset of four cycles and drives the ports itself, with the traffic
  // above stopped. The tasks that force a value are static, because a force cannot read an
  // automatic variable.
  function automatic int physical_byte(input int logical);
    int strip;
    int stripe;
    int disk;
    strip = logical / 512;
    stripe = strip / 2;
    disk = (3 - stripe % 3 + strip % 2) % 3;
    return disk * 16384 + stripe * 512 + logical % 512;
  endfunction

  function automatic logic [7:0] memory_byte(input int address);
    return memory[address / 32][8 * (address % 32) +: 8];
  endfunction

  task automatic check_copy(input string what, input int source, input int destination,
                            input int length);
    int wrong;
    int first;
    wrong = 0;
    first = 0;
    for (int i = 0; i < length; i++) begin
      if (memory_byte(physical_byte(destination + i)) !== memory_byte(physical_byte(source + i))) begin
        if (wrong == 0) begin
          first = destination + i;
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      errors++;
      $display("FAIL %s: %0d of %0d destination bytes differ from the source, first at logical %0d",
               what, wrong, length, first);
    end
  endtask

  task automatic post_copy(input logic [3:0] opcode, input logic [7:0] tag, input int source,
                           input int destination, input int length, input string what);
    logic taken;
    @(negedge core_clk);
    tag_done[tag] = 1'b0;
    desc_data <= '0;
    desc_data[3:0] <= opcode;
    desc_data[15:8] <= tag;
    desc_data[21:16] <= VOLUME;
    desc_data[63:32] <= 32'(length);
    desc_data[103:64] <= 40'(source);
    desc_data[167:128] <= 40'(destination);
    desc_valid <= 1'b1;
    taken = 1'b0;
    for (int cycle = 0; cycle < 200 && !taken; cycle++) begin
      @(posedge core_clk);
      taken = desc_ready === 1'b1 && core_rst_n;
    end
    desc_valid <= 1'b0;
    if (!taken) begin
      errors++;
      $display("FAIL %s: descriptor %0d not taken in 200 cycles", what, tag);
    end
  endtask

  task automatic wait_tag(input logic [7:0] tag, input int limit, output logic done);
    done = 1'b0;
    for (int cycle = 0; cycle < limit && !done; cycle++) begin
      @(negedge core_clk);
      done = tag_done[tag];
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                input string what);
    ahb_transfer(address, 1'b1, data);
    if (!transfer_done || transfer_error) begin
      errors++;
      $display("FAIL %s: write of %h at 0x%03h not taken", what, data, address);
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data,
                               input string what);
    ahb_transfer(address, 1'b0, 32'd0);
    data = transfer_data;
    if (!transfer_done || transfer_error) begin
      errors++;
      $display("FAIL %s: read at 0x%03h not answered", what, address);
    end
  endtask

  task automatic read_held(output logic [255:0] entry, input string what);
    logic [31:0] word;
    for (int w = 0; w < 8; w++) begin
      register_read(VOL_DATA + 12'(4 * w), word, what);
      entry[32 * w +: 32] = word;
    end
  endtask

  task automatic write_entry(input logic [5:0] index, input logic [255:0] entry, input string what);
    wait_command_free();
    for (int w = 0; w < 8; w++) begin
      register_write(VOL_DATA + 12'(4 * w), entry[32 * w +: 32], what);
    end
    register_write(VOL_CMD, {26'd0, index}, what);
    wait_command_free();
  endtask

  task automatic read_entry(input logic [5:0] index, output logic [255:0] entry, input string what);
    wait_command_free();
    register_write(VOL_CMD, {23'd0, 1'b1, 2'd0, index}, what);
    wait_command_free();
    read_held(entry, what);
  endtask

  task automatic restart_core(input logic write_volume, input string what);
    assert_core();
    repeat (4) @(posedge core_clk);
    release_core();
    volume_ready = 1'b0;
    if (write_volume) begin
      program_volume();
      if (!volume_ready) begin
        errors++;
        $display("FAIL %s: volume %0d not written after the core reset", what, VOLUME);
      end
    end else begin
      wait_command_free();
    end
  endtask

  // core reset asserted inside the setup and hold window of edge r
  // Stage 1 is unknown from edge r. Right after edge r + 1 each flop that sampled it there, and
  // is unknown therefore, takes top_value in the top and the other value in the partitions.
  // The subordinate, whose ARESETn is the same pin, resolves its own sample as the top does, so
  // the pulse falls just ahead of edge r when the top takes the reset and just after it when the
  // top does not. The ports stall from edge r - 3 until the event has resolved, so that no
  // transfer rests on an output that follows the unknown stage.
`define RESOLVE(flop, value) \
    if (flop === 1'bx) begin \
      force flop = value; \
      release flop; \
      resolved = {resolved, " ", `"flop`"}; \
    end

  task unresolved_core_reset(input logic top_value);
    string resolved;
    logic  partition_value;
    partition_value = !top_value;
    @(posedge core_clk);
    #0.01;
    stall = 1'b1;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    repeat (2) @(posedge core_clk);
    if (!top_value) begin
      #0.98;
      core_rst_n = 1'b0;
    end
    @(posedge core_clk);
    #0.001;
    core_rst_n = 1'b0;

    // outputs that follow the unknown stage are not judged until it is resolved
    checking = 1'b0;
    #0.009;
    force dut.core_rst_stage1_n = 1'bx;
    release dut.core_rst_stage1_n;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #0.01;
    resolved = "";
    `RESOLVE(dut.core_rst_stage2_n, top_value)
    `RESOLVE(dut.port_open, top_value)
    `RESOLVE(dut.desc_port_open, top_value)
    `RESOLVE(dut.cpl_port_open, top_value)
    `RESOLVE(dut.u_channel_0.u_control.rst_n, partition_value)
    `RESOLVE(dut.u_channel_1.u_control.rst_n, partition_value)
    `RESOLVE(dut.u_channel_2.u_control.rst_n, partition_value)
    `RESOLVE(dut.u_channel_3.u_control.rst_n, partition_value)
    checking = 1'b1;
    stall = 1'b0;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_arready = 1'b1;
    $display("note unresolved core reset at %0.3f ns, resolved in the top to %b and in the partitions to %b:%s",
             $realtime, top_value, !top_value, resolved);
  endtask

`undef RESOLVE

  // A descriptor in flight across the unresolved reset either completes with its data, or the
  // whole engine was reset and the next descriptor completes.
  task automatic unresolved_core_reset_case(input logic top_value, input logic [7:0] tag);
    string       what;
    logic [255:0] entry;
    logic        done;
    int          beats;
    what = $sformatf("unresolved core reset, top %b, partitions %b", top_value, !top_value);
    start_phase(top_value ? "unresolved reset 1" : "unresolved reset 0", 1'b0, 1'b0);
    restart_core(1'b1, what);
    post_copy(4'd1, tag, 3, 8192 + 37, 1200, what);
    beats = write_beats;
    for (int cycle = 0; cycle < 2000 && write_beats < beats + 4; cycle++) begin
      @(negedge core_clk);
    end
    unresolved_core_reset(top_value);
    wait_tag(tag, 1500, done);
    if (done) begin
      $display("note %s: descriptor %0d completed with status %0d", what, tag, tag_status[tag]);
      if (tag_status[tag] !== 4'd0) begin
        errors++;
        $display("FAIL %s: descriptor %0d completed with status %0d", what, tag, tag_status[tag]);
      end
      check_copy(what, 3, 8192 + 37, 1200);
    end else begin
      read_entry(VOLUME, entry, what);
      if (entry[0] !== 1'b0) begin
        errors++;
        $display("FAIL %s: descriptor %0d neither completed in 1500 cycles nor was ended by a reset of the engine (volume %0d still valid)",
                 what, tag, VOLUME);
      end else begin
        $display("note %s: descriptor %0d ended by a reset of the engine", what, tag);
      end
      volume_ready = 1'b0;
      program_volume();
    end

    // the next descriptor
    post_copy(4'd1, tag + 8'd1, 5000, 12000 + 5, 700, what);
    wait_tag(tag + 8'd1, 1500, done);
    if (!done) begin
      errors++;
      $display("FAIL %s: next descriptor %0d did not complete in 1500 cycles", what, tag + 8'd1);
    end else if (tag_status[tag + 8'd1] !== 4'd0) begin
      errors++;
      $display("FAIL %s: next descriptor %0d completed with status %0d", what, tag + 8'd1,
               tag_status[tag + 8'd1]);
    end else begin
      check_copy({what, ", next descriptor"}, 5000, 12000 + 5, 700);
    end
  endtask

  // Flops that sample the raw fab_rst_n at the edge E that ends an access, with the values that an
  // assertion inside the setup and hold window of E can leave in them. Only the first reset stage
  // samples it, and it takes 1, as if the assertion came after E. This list and the copy edge
  // below follow the design and change with it. The checks of the cases below do not.
  task resolve_fab_assertion();
    force dut.u_control.fab_rst_stage1_n = 1'b1;
    release dut.u_control.fab_rst_stage1_n;
  endtask

  // the read copy of a volume command ends at the next edge
  function automatic logic copy_edge_next();
    return dut.u_control.entry_copy === 1'b1;
  endfunction

  // fab_rst_n falls just after edge E, is sampled 0 at E + 1 and 1 at E + 2
  task automatic fab_reset_at_edge(input string access);
    @(posedge fab_clk);
    #0.05;
    fab_rst_n = 1'b0;
    resolve_fab_assertion();
    $display("note fab reset at the edge of a %s at %0.3f ns", access, $realtime);
    @(posedge fab_clk);
    #0.1;
    fab_rst_n = 1'b1;
  endtask

  // an AHB write whose data phase ends at edge E
  task automatic write_cut_by_fab_reset(input logic [11:0] address, input logic [31:0] data,
                                        input string access);
    @(negedge fab_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b1;
    @(posedge fab_clk);
    while (!ahb_hready) begin
      @(posedge fab_clk);
    end
    ahb_idle();
    ahb_hwdata <= data;
    @(negedge fab_clk);
    for (int cycle = 0; cycle < 100 && ahb_hreadyout !== 1'b1; cycle++) begin
      @(negedge fab_clk);
    end
    if (ahb_hresp !== 1'b0) begin
      errors++;
      $display("FAIL fab reset at a %s: the write at 0x%03h was refused", access, address);
    end
    fab_reset_at_edge(access);
  endtask

  // A command, a VOL_DATA word write or a read copy whose last edge meets the fab reset assertion
  // is taken whole or dropped whole.
  task automatic fab_reset_at_access();
    localparam logic [5:0] NAMED = 6'd42;
    localparam logic [5:0] LAST = 6'd21;
    localparam logic [5:0] MIXED = 6'd45;
    logic [255:0] mixed_entry;
    logic [255:0] old_entry;
    logic [255:0] last_entry;
    logic [255:0] new_entry;
    logic [255:0] held;
    logic [255:0] entry;
    logic [31:0]  word;
    logic         started;
    string        what;
    mixed_entry = ~initial_beat(4000);
    old_entry = ~initial_beat(4001);
    last_entry = ~initial_beat(4002);
    new_entry = ~initial_beat(4003);

    // command: index 42 written after a write of 21, so that 45 mixes the two
    what = "fab reset at a command";
    start_phase("fab reset command", 1'b0, 1'b0);
    restart_core(1'b0, what);
    write_entry(MIXED, mixed_entry, what);
    write_entry(NAMED, old_entry, what);
    write_entry(LAST, last_entry, what);
    for (int w = 0; w < 8; w++) begin
      register_write(VOL_DATA + 12'(4 * w), new_entry[32 * w +: 32], what);
    end
    wait_command_free();
    write_cut_by_fab_reset(VOL_CMD, {26'd0, NAMED}, "command");
    wait_command_free();
    read_entry(MIXED, entry, what);
    if (entry !== mixed_entry) begin
      errors++;
      $display("FAIL %s: entry %0d, which firmware never named, changed to %h", what, MIXED, entry);
    end
    read_entry(LAST, entry, what);
    if (entry !== last_entry) begin
      errors++;
      $display("FAIL %s: entry %0d of the last command changed to %h", what, LAST, entry);
    end
    read_entry(NAMED, entry, what);
    if (entry !== old_entry && entry !== new_entry) begin
      errors++;
      $display("FAIL %s: entry %0d reads %h, neither old nor new", what, NAMED, entry);
    end else begin
      $display("note %s: entry %0d reads whole %s", what, NAMED, entry === new_entry ? "new" : "old");
    end

    // VOL_DATA word 3
    what = "fab reset at a VOL_DATA write";
    start_phase("fab reset word", 1'b0, 1'b0);
    read_held(held, what);
    entry = held;
    entry[96 +: 32] = ~held[96 +: 32];
    wait_command_free();
    write_cut_by_fab_reset(VOL_DATA + 12'd12, entry[96 +: 32], "word");
    wait_command_free();
    register_read(VOL_DATA + 12'd12, word, what);
    if (word !== held[96 +: 32] && word !== entry[96 +: 32]) begin
      errors++;
      $display("FAIL %s: VOL_DATA3 reads %h, neither old %h nor new %h", what, word, held[96 +: 32],
               entry[96 +: 32]);
    end else begin
      $display("note %s: VOL_DATA3 reads whole %s", what, word === entry[96 +: 32] ? "new" : "old");
    end

    // read copy of entry 21 over a held entry that differs in every word
    what = "fab reset at a read copy";
    start_phase("fab reset copy", 1'b0, 1'b0);
    wait_command_free();
    for (int w = 0; w < 8; w++) begin
      register_write(VOL_DATA + 12'(4 * w), old_entry[32 * w +: 32], what);
    end
    register_write(VOL_CMD, {23'd0, 1'b1, 2'd0, LAST}, what);
    started = 1'b0;
    for (int cycle = 0; cycle < 200 && !started; cycle++) begin
      @(negedge fab_clk);
      started = copy_edge_next();
    end
    if (!started) begin
      errors++;
      $display("FAIL %s: no read copy in 200 cycles", what);
    end
    fab_reset_at_edge("copy");
    wait_command_free();
    read_held(held, what);
    if (held !== old_entry && held !== last_entry) begin
      errors++;
      $display("FAIL %s: VOL_DATA reads %h, neither the old held entry nor entry %0d", what, held, LAST);
    end else begin
      $display("note %s: VOL_DATA reads whole %s", what, held === last_entry ? "new" : "old");
    end
  endtask

  // The fab side's first stage of a count synchronizer takes, at the fab edge that meets a change of
  // several bits, the old value of the bits in keep and the new value of the others.
  task torn_capture(input logic [15:0] keep);
    logic [15:0] completed;
    logic [15:0] failed;
    logic [15:0] changed;
    logic        seen;
    completed = dut.u_control.u_completed_sync.stage1_q;
    failed = dut.u_control.u_errors_sync.stage1_q;
    seen = 1'b0;
    for (int cycle = 0; cycle < 100 && !seen; cycle++) begin
      @(posedge fab_clk);
      #0.01;
      seen = dut.u_control.u_completed_sync.stage1_q !== completed;
    end
    if (!seen) begin
      errors++;
      $display("FAIL counts across a core reset: the completion count never changed at the fab side");
      return;
    end
    changed = keep & (completed ^ dut.u_control.u_completed_sync.stage1_q);
    completed = completed & changed | dut.u_control.u_completed_sync.stage1_q & ~changed;
    changed = keep & (failed ^ dut.u_control.u_errors_sync.stage1_q);
    failed = failed & changed | dut.u_control.u_errors_sync.stage1_q & ~changed;
    force dut.u_control.u_completed_sync.stage1_q = completed;
    release dut.u_control.u_completed_sync.stage1_q;
    force dut.u_control.u_errors_sync.stage1_q = failed;
    release dut.u_control.u_errors_sync.stage1_q;
    $display("note counts across a core reset: first stages take %h and %h at %0.3f ns", completed, failed,
             $realtime);
  endtask

  // An address phase in every cycle, so that every fab cycle ends a read. Each must read the
  // count before the reset or 0.
  task automatic read_count_across(input logic [11:0] address, input string name,
                                   input logic [15:0] count, input int total);
    logic        pending;
    logic [31:0] value;
    int          old_reads;
    int          zero_reads;
    int          wrong;
    pending = 1'b0;
    old_reads = 0;
    zero_reads = 0;
    wrong = 0;
    @(negedge fab_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b0;
    while (old_reads + zero_reads + wrong < total) begin
      @(posedge fab_clk);
      if (ahb_hready && pending) begin
        value = ahb_hrdata;
        if (ahb_hresp !== 1'b0) begin
          wrong++;
          $display("FAIL %s read across a core reset got ERROR at %0.3f ns", name, $realtime);
        end else if (value === {16'd0, count}) begin
          old_reads++;
        end else if (value === 32'd0) begin
          zero_reads++;
        end else begin
          wrong++;
          $display("FAIL %s reads %0d at %0.3f ns across a core reset, expected %0d or 0", name, value,
                   $realtime, count);
        end
      end
      pending = pending | ahb_hready;
    end
    ahb_idle();
    @(posedge fab_clk);
    while (!ahb_hready) begin
      @(posedge fab_clk);
    end
    errors += wrong;
    if (old_reads == 0 || zero_reads == 0) begin
      errors++;
      $display("FAIL %s: %0d reads of %0d and %0d of 0, the reads did not span the core reset", name, old_reads,
               count, zero_reads);
    end
    $display("note %s across a core reset: %0d reads of %0d, %0d of 0, %0d others", name, old_reads, count,
             zero_reads, wrong);
  endtask

  // CPL_COUNT or ERR_COUNT read back to back across a core reset that clears a count of several
  // one bits in Gray code at one edge
  task count_across_reset(input logic errors_register, input logic forced,
                          input logic [15:0] count, input logic [15:0] keep);
    string       name;
    logic [11:0] address;
    logic [31:0] value;
    logic [15:0] gray;
    logic        done;
    name = errors_register ? "ERR_COUNT" : "CPL_COUNT";
    address = errors_register ? ERR_COUNT : CPL_COUNT;
    start_phase(errors_register ? "errors across reset" : "counts across reset", 1'b0, 1'b0);
    restart_core(1'b0, name);
    if (!forced) begin
      for (int number = 0; number < count; number++) begin
        post_copy(4'd0, 8'(220 + number), 0, 2048, 64, name);
      end
      wait_tag(8'(220 + count - 1), 500, done);
    end else begin

      // a count that no short test reaches
      gray = count ^ count >> 1;
      force dut.u_control.u_core.u_completed_counter.count_q = count;
      release dut.u_control.u_core.u_completed_counter.count_q;
      force dut.u_control.u_core.u_completed_counter.gray_q = gray;
      release dut.u_control.u_core.u_completed_counter.gray_q;
      force dut.u_control.u_core.u_errors_counter.count_q = count;
      release dut.u_control.u_core.u_errors_counter.count_q;
      force dut.u_control.u_core.u_errors_counter.gray_q = gray;
      release dut.u_control.u_core.u_errors_counter.gray_q;
    end
    value = 0;
    for (int poll = 0; poll < 20 && value !== {16'd0, count}; poll++) begin
      register_read(address, value, name);
    end
    if (value !== {16'd0, count}) begin
      errors++;
      $display("FAIL %s reads %0d before the core reset, expected %0d", name, value, count);
    end
    fork
      read_count_across(address, name, count, 40);
      torn_capture(keep);
      begin
        repeat (8) @(posedge fab_clk);
        assert_core();
        repeat (3) @(posedge core_clk);
        release_core();
      end
    join
  endtask

`endif

  // sequence
  initial begin
    repeat (40) @(posedge core_clk);
    core_traffic = 1'b1;
    fab_traffic = 1'b1;
    program_due = 1'b1;
    release_core();
    release_fab();
    start_phase("after both resets", 1'b1, 1'b1);
    checking = 1'b1;
    repeat (500) @(posedge core_clk);

    start_phase("core reset alone", 1'b0, 1'b1);
    assert_core();
    volume_ready = 1'b0;
    repeat (12) @(posedge core_clk);
    program_due = 1'b1;
    release_core();
    start_phase("after core reset", 1'b1, 1'b1);
    repeat (500) @(posedge core_clk);

    start_phase("fab reset alone", 1'b0, 1'b0);
    assert_fab();
    repeat (6) @(posedge fab_clk);
    release_fab();
    start_phase("after fab reset", 1'b1, 1'b1);
    repeat (400) @(posedge core_clk);

    core_traffic = 1'b0;
    fab_traffic = 1'b0;
    start_phase("idle", 1'b0, 1'b0);
    repeat (100) @(posedge core_clk);

    // cases that give unresolved samples resolved values, on the RTL alone
`ifndef RESET_SIM_NETLIST
    unresolved_core_reset_case(1'b1, 8'd200);
    unresolved_core_reset_case(1'b0, 8'd202);
    fab_reset_at_access();
    count_across_reset(1'b0, 1'b0, 16'd5, 16'h0004);
    count_across_reset(1'b1, 1'b0, 16'd5, 16'h0004);
    count_across_reset(1'b0, 1'b1, 16'h8000, 16'h4000);
    count_across_reset(1'b1, 1'b1, 16'h8000, 16'h4000);
`else
    $display("note forcing cases skipped on the netlist, run on the RTL: unresolved core reset, fab reset at the edge of an access, counts across a core reset");
`endif
    start_phase("end", 1'b0, 1'b0);
    checking = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    $display("traffic: %0d descriptors, %0d completions (%0d OK), %0d AR, %0d AW, %0d B",
             descriptors, completions, completions_ok, reads, writes, responses);
    $display("traffic: %0d AHB transfers (%0d ERROR), %0d samples", accesses, refusals, samples);
    for (int i = 0; i < CONTROLS; i++) begin
      if (!known[i]) begin
        $display("control %-14s unknown at the end", control_name(i));
      end else begin
        $display("control %-14s known from %0.3f ns", control_name(i), known_from[i]);
      end
    end
    for (int i = 0; i < NOTES; i++) begin
      if (note_count[i] == 0) begin
        $display("note %-14s known at every sample", note_name(i));
      end else begin
        $display("note %-14s unknown at %0d samples, first at %0.3f ns", note_name(i),
                 note_count[i], note_first[i]);
      end
    end
    if (errors == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("%0d unknown or open samples", errors);
      $display("RESET SIM FAIL");
    end
  endtask

  // watchdog
  initial begin
    #20000;
    $display("FAIL watchdog at %0.3f ns", $realtime);
    $display("RESET SIM FAIL");
    $finish;
  end

endmodule
