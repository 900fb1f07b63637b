`timescale 1ns/1ps

module channel_reset_tb;

  logic core_clk = 1'b0;

  always #0.5 core_clk = ~core_clk;

  // reset and idle inputs
  logic         core_rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [6:0]   cmd_data = 7'd31;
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

  // control outputs
  // wr_last, sts_err and scan_out only qualify a beat or a status and are reported, not judged.
  localparam int CONTROLS = 3;
  localparam int NOTES = 3;

  logic [CONTROLS-1:0] control;
  logic [NOTES-1:0]    note_x;

  assign control = {sts_valid, wr_valid, cmd_ready};
  assign note_x = {^scan_out === 1'bx, sts_err === 1'bx, wr_last === 1'bx};

  function automatic string control_name(input int index);
    case (index)
      0: return "cmd_ready";
      1: return "wr_valid";
      default: return "sts_valid";
    endcase
  endfunction

  function automatic string note_name(input int index);
    case (index)
      0: return "wr_last";
      1: return "sts_err";
      default: return "scan_out";
    endcase
  endfunction

  // check state
  logic   checking = 1'b0;
  string  phase = "initial reset";
  int     errors = 0;
  int     samples = 0;
  logic [CONTROLS-1:0] known = '0;
  logic [CONTROLS-1:0] reported = '0;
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
    for (int i = 0; i < NOTES; i++) begin
      if (note_x[i]) begin
        if (note_count[i] == 0) begin
          note_first[i] = $realtime;
        end
        note_count[i]++;
      end
    end
  endtask

  always @(core_clk) begin
    if (checking) begin
      check_controls();
    end
  end

  // traffic
  // One aligned RAID 5 descriptor after another: a DATA slot that emits a full beat, then a
  // READ_P of the same beat, the last slot. The driver stops while the reset is asserted, as the
  // top's sequencer would.
  logic traffic = 1'b0;
  int   commands = 0;
  int   beats = 0;
  int   statuses = 0;

  always @(posedge core_clk) begin
    if (wr_valid === 1'b1) begin
      beats++;
    end
    if (sts_valid === 1'b1) begin
      statuses++;
    end
  end

  task automatic send_slot(input logic [2:0] kind, input logic emit, input logic last);
    rd_valid <= 1'b1;
    rd_kind <= kind;
    rd_beat <= 7'(commands);
    rd_data <= {8{32'(commands) ^ 32'h5a5a_0000}};
    rd_seg_start <= emit;
    rd_emit <= emit;
    rd_first <= emit;
    rd_strb_lo <= 5'd0;
    rd_strb_hi <= 5'd31;
    rd_wlast <= 1'b1;
    rd_desc_last <= last;
    @(posedge core_clk);
    rd_valid <= 1'b0;
    rd_emit <= 1'b0;
    rd_desc_last <= 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (traffic && core_rst_n) begin
        cmd_valid <= 1'b1;
        @(posedge core_clk);
        while (cmd_ready !== 1'b1) begin
          @(posedge core_clk);
        end
        cmd_valid <= 1'b0;
        commands++;
        if (core_rst_n) begin
          send_slot(3'd3, 1'b1, 1'b0);
          send_slot(3'd5, 1'b0, 1'b1);
        end
      end
    end
  end

  task automatic release_core();
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
  endtask

  task automatic assert_core();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    #0.05;
    check_controls();
  endtask

  // phases
  // A phase after a reset must take a command and give W beats and a status.
  logic need_traffic = 1'b0;
  int   phase_commands = 0;
  int   phase_beats = 0;
  int   phase_statuses = 0;

  task automatic start_phase(input string name, input logic traffic_due);
    int taken = commands - phase_commands;
    int written = beats - phase_beats;
    int reported_statuses = statuses - phase_statuses;
    if (checking) begin
      $display("phase %-23s to %8.3f ns: %0d commands, %0d W beats, %0d statuses", phase,
               $realtime, taken, written, reported_statuses);
    end
    if (need_traffic && (taken == 0 || written == 0 || reported_statuses == 0)) begin
      errors++;
      $display("FAIL the channel passed no command, W beat or status in phase %s", phase);
    end
    phase_commands = commands;
    phase_beats = beats;
    phase_statuses = statuses;
    need_traffic = traffic_due;
    phase = name;
  endtask

  // sequence
  initial begin
    repeat (20) @(posedge core_clk);
    traffic = 1'b1;
    release_core();
    start_phase("after core reset", 1'b1);
    checking = 1'b1;
    repeat (100) @(posedge core_clk);

    start_phase("core reset alone", 1'b0);
    assert_core();
    repeat (8) @(posedge core_clk);
    release_core();
    start_phase("after second core reset", 1'b1);
    repeat (100) @(posedge core_clk);

    traffic = 1'b0;
    start_phase("idle", 1'b0);
    repeat (20) @(posedge core_clk);
    start_phase("end", 1'b0);
    checking = 1'b0;
    report();
    $finish;
  end

  task automatic report();
    $display("traffic: %0d commands, %0d W beats, %0d statuses, %0d samples", commands, beats,
             statuses, samples);
    $display("note: the partition has only core_clk, so it has no fab reset phase");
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
      $display("%0d unknown samples", errors);
      $display("RESET SIM FAIL");
    end
  endtask

  initial begin
    #1000;
    $display("FAIL watchdog at %0.3f ns", $realtime);
    $display("RESET SIM FAIL");
    $finish;
  end

endmodule
