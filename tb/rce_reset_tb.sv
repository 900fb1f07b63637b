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
  // Reads return a fixed pattern and every write is taken at once. ARESETn is core_rst_n, so
  // everything outstanding is dropped with it. An unknown length, ID or last flag on a transfer
  // is counted as a failure and replaced, so that no input of the block becomes unknown.
  localparam int BURSTS = 64;

  logic [7:0] read_length [BURSTS];
  logic [3:0] write_id [BURSTS];
  logic [3:0] response_id [BURSTS];
  int         read_head = 0;
  int         read_tail = 0;
  int         read_beat = 0;
  int         address_head = 0;
  int         address_tail = 0;
  int         response_head = 0;
  int         response_tail = 0;
  int         reads = 0;
  int         writes = 0;
  int         responses = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_head = 0;
      read_tail = 0;
      read_beat = 0;
      address_head = 0;
      address_tail = 0;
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
        write_id[address_tail % BURSTS] = (^m_axi_awid === 1'bx) ? 4'd0 : m_axi_awid;
        address_tail++;
        writes++;
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
        if (m_axi_wlast === 1'bx) begin
          errors++;
          $display("FAIL W beat with an unknown last flag at %0.3f ns", $realtime);
        end
        if (m_axi_wlast === 1'b1 && address_head != address_tail) begin
          response_id[response_tail % BURSTS] = write_id[address_head % BURSTS];
          address_head++;
          response_tail++;
        end
      end
      if (m_axi_bvalid && m_axi_bready === 1'b1) begin
        response_head++;
        responses++;
      end
      m_axi_rvalid <= read_head != read_tail;
      m_axi_rlast <= read_head != read_tail && read_beat == read_length[read_head % BURSTS];
      m_axi_rdata <= {8{32'hc0de_0000 | 32'(read_beat)}};
      m_axi_bvalid <= response_head != response_tail;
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

  always @(posedge core_clk) begin
    if (cpl_valid === 1'b1 && cpl_ready) begin
      completions++;
      if (cpl_data[11:8] === 4'd0) begin
        completions_ok++;
      end
    end
    cpl_ready <= ~cpl_ready | ~core_traffic;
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
    #5000;
    $display("FAIL watchdog at %0.3f ns", $realtime);
    $display("RESET SIM FAIL");
    $finish;
  end

endmodule
