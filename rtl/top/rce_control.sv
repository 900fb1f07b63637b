module rce_control (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_stage2_n,
  input  logic         core_rst_stage3_n,

  // AHB-Lite subordinate
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // volume table crossing, core side
  output logic         vol_req_valid,
  output logic         vol_req_write,
  output logic [5:0]   vol_req_index,
  output logic [255:0] vol_req_entry,
  input  logic         vol_req_done,
  input  logic [255:0] vol_rsp_entry,

  // core status
  input  logic         core_idle,
  input  logic         cpl_event,
  input  logic         cpl_event_error
);

  localparam logic [31:0] IDENTITY = 32'h5243_4501;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_START,
    COMMAND_REQUEST,
    COMMAND_RELEASE
  } command_state_t;

  logic           fab_rst_stage1_n;
  logic           fab_rst_stage2_n;
  logic [2:0]     settle_count_q;
  logic           settled;
  logic           reset_release_q;
  logic           registers_ready;

  logic           phase_valid_q;
  logic           phase_write_q;
  logic           phase_bad_q;
  logic [9:0]     phase_word_q;
  logic           error_second_q;
  logic           phase_first_q;
  logic           phase_drop;
  logic           select_identity;
  logic           select_status;
  logic           select_command;
  logic           select_entry;
  logic           select_completed;
  logic           select_errors;
  logic           refuse;
  logic           phase_open;
  logic           error_first;
  logic           phase_done;
  logic           write_pending_q;
  logic           write_commit_q;
  logic           write_command_q;
  logic           write_entry_q;
  logic [2:0]     write_word_q;
  logic [31:0]    write_data_q;
  logic           write_accept;
  logic           entry_write;
  logic           command_write;
  logic           entry_copy;
  logic [31:0]    read_data;

  command_state_t command_state_q;
  command_state_t command_state_next;
  logic           command_busy;
  logic           request_q;
  logic [5:0]     command_index_q;
  logic           command_write_q;
  logic [255:0]   volume_entry_q;

  logic [255:0]   read_entry;
  logic           core_acknowledge;
  logic           core_active;
  logic           core_in_reset;
  logic           core_idle_flag;
  logic [15:0]    completed_gray;
  logic [15:0]    errors_gray;
  logic           core_count_hold;
  logic           acknowledge_synced;
  logic           active_synced;
  logic           in_reset_synced;
  logic           idle_synced;
  logic [15:0]    completed_gray_synced;
  logic [15:0]    errors_gray_synced;
  logic           count_hold_synced;
  logic [15:0]    completed_gray_read;
  logic [15:0]    errors_gray_read;
  logic [15:0]    completed_gray_last_q;
  logic [15:0]    errors_gray_last_q;
  logic [15:0]    completed_count;
  logic [15:0]    errors_count;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    for (int index = 0; index < 16; index++) begin
      binary[index] = ^(gray >> index);
    end
    return binary;
  endfunction

  // register reset pipeline
  // Stage 1 alone samples the asynchronous fab_rst_n, and stage 2 alone samples stage 1. Every
  // other register follows stage 2, so an assertion that meets an edge is taken whole or not at
  // all.
  always_ff @(posedge fab_clk) begin
    fab_rst_stage1_n <= fab_rst_n;
    fab_rst_stage2_n <= fab_rst_stage1_n;
  end

  // A request dropped by a fab reset can still be caught by the core side. The registers stay
  // closed for seven more cycles so that its activity is visible through the synchronizers
  // before a command or an entry write is accepted.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_stage2_n) begin
      settle_count_q <= '0;
    end else if (!settled) begin
      settle_count_q <= settle_count_q + 3'd1;
    end
  end

  assign settled = fab_rst_stage2_n & (&settle_count_q);

  // The release that follows a reset belongs to the reset, so transfers wait it out with wait
  // states instead of meeting a busy command.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_stage2_n) begin
      reset_release_q <= 1'b1;
    end else if (command_state_q != COMMAND_RELEASE) begin
      reset_release_q <= 1'b0;
    end
  end

  // A transfer behind a write waits for the cycle in which the write is carried out.
  assign registers_ready = settled & !reset_release_q & !write_pending_q & !write_commit_q;

  // address phase
  // A data phase is dropped when stage 2 is low in any cycle but its first, that is when an edge
  // from its address phase on has sampled fab_rst_n 0 (its first cycle shows the value from the
  // edge before the address phase). A manager reset by fab_rst_n drives IDLE in reset, so its
  // first address phase can come at the first edge that samples fab_rst_n 1, while stage 2 is
  // still low: that phase is held with wait states until the registers are ready.
  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      phase_valid_q <= ahb_hsel & ahb_htrans[1];
      phase_write_q <= ahb_hwrite;
      phase_bad_q <= (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);
      phase_word_q <= ahb_haddr[11:2];
    end else if (phase_drop) begin
      phase_valid_q <= 1'b0;
      phase_write_q <= 1'b0;
      phase_bad_q <= 1'b0;
      phase_word_q <= '0;
    end
    phase_first_q <= ahb_hready;
    error_second_q <= error_first;
  end

  assign phase_drop = !fab_rst_stage2_n & !phase_first_q;

  // register decode
  assign select_identity = phase_word_q == 10'd0;
  assign select_status = phase_word_q == 10'd1;
  assign select_command = phase_word_q == 10'd2;
  assign select_entry = phase_word_q[9:3] == 7'd1;
  assign select_completed = phase_word_q == 10'd16;
  assign select_errors = phase_word_q == 10'd17;

  // data phase response
  assign refuse = phase_bad_q
                | (phase_write_q & select_command & (command_busy | in_reset_synced))
                | (phase_write_q & select_entry & command_busy);
  assign phase_open = phase_valid_q & !error_second_q;
  assign error_first = phase_open & registers_ready & refuse;
  assign phase_done = phase_open & registers_ready & !refuse;

  assign ahb_hreadyout = !phase_open | phase_done | phase_drop;
  assign ahb_hresp = error_first | error_second_q;

  // register write
  // A write is carried out two cycles after the edge that ends its data phase, and only if
  // fab_rst_n was 1 at that edge and at the edge before it: in the cycle after the data phase
  // stage 2 holds the value from the edge before, and in the next cycle the value from the edge
  // that ended it. The earlier edges of the data phase are covered by registers_ready, which
  // needs stage 2 high in the last cycle of the phase and in the seven cycles before it. The manager's write data is not valid once it is in reset, so a write whose data
  // phase is in progress at an edge that samples fab_rst_n 0 is dropped whole.
  always_ff @(posedge fab_clk) begin
    write_pending_q <= phase_done & phase_write_q;
    write_commit_q <= write_pending_q & fab_rst_stage2_n;
  end

  always_ff @(posedge fab_clk) begin
    if (phase_done & phase_write_q) begin
      write_command_q <= select_command;
      write_entry_q <= select_entry;
      write_word_q <= phase_word_q[2:0];
      write_data_q <= ahb_hwdata;
    end
  end

  assign write_accept = write_commit_q & fab_rst_stage2_n;
  assign entry_write = write_accept & write_entry_q;
  assign command_write = write_accept & write_command_q;

  // volume command
  always_comb begin
    command_state_next = command_state_q;
    case (command_state_q)
      COMMAND_IDLE: begin
        if (command_write) begin
          command_state_next = COMMAND_START;
        end
      end
      COMMAND_START: begin
        if (fab_rst_stage2_n) begin
          command_state_next = COMMAND_REQUEST;
        end
      end
      COMMAND_REQUEST: begin
        if (acknowledge_synced & fab_rst_stage2_n) begin
          command_state_next = COMMAND_RELEASE;
        end
      end
      COMMAND_RELEASE: begin
        if (settled & !acknowledge_synced & !active_synced) begin
          command_state_next = COMMAND_IDLE;
        end
      end
    endcase
  end

  // Reset leaves the command in release, so that a request dropped by the reset is waited out
  // before the next one can start.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_stage2_n) begin
      command_state_q <= COMMAND_RELEASE;
      request_q <= 1'b0;
    end else begin
      command_state_q <= command_state_next;
      request_q <= command_state_next == COMMAND_REQUEST;
    end
  end

  assign command_busy = command_state_q != COMMAND_IDLE;

  // Index, operation and entry have no reset. They stay stable while the core side may still
  // use them, across a fab reset too.
  always_ff @(posedge fab_clk) begin
    if (command_write) begin
      command_index_q <= write_data_q[5:0];
      command_write_q <= !write_data_q[8];
    end
  end

  assign entry_copy = (command_state_q == COMMAND_REQUEST) & acknowledge_synced & fab_rst_stage2_n & !command_write_q;

  always_ff @(posedge fab_clk) begin
    if (entry_copy) begin
      volume_entry_q <= read_entry;
    end else begin
      for (int word = 0; word < 8; word++) begin
        if (entry_write & (write_word_q == word[2:0])) begin
          volume_entry_q[32 * word +: 32] <= write_data_q;
        end
      end
    end
  end

  assign vol_req_write = command_write_q;
  assign vol_req_index = command_index_q;
  assign vol_req_entry = volume_entry_q;

  // core domain side
  control_core u_core (
    .core_clk(core_clk),
    .rst_early_n(core_rst_stage2_n),
    .rst_n(core_rst_stage3_n),
    .request(request_q),
    .vol_req_valid(vol_req_valid),
    .vol_req_done(vol_req_done),
    .vol_rsp_entry(vol_rsp_entry),
    .read_entry(read_entry),
    .acknowledge(core_acknowledge),
    .active(core_active),
    .core_idle(core_idle),
    .in_reset(core_in_reset),
    .idle(core_idle_flag),
    .cpl_event(cpl_event),
    .cpl_event_error(cpl_event_error),
    .completed_gray(completed_gray),
    .errors_gray(errors_gray),
    .count_hold(core_count_hold)
  );

  // synchronizers into fab_clk
  rce_sync #(
    .WIDTH(2)
  ) u_handshake_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_stage2_n),
    .d({core_acknowledge, core_active}),
    .q({acknowledge_synced, active_synced})
  );

  rce_sync #(
    .WIDTH(2)
  ) u_status_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_stage2_n),
    .d({core_in_reset, core_idle_flag}),
    .q({in_reset_synced, idle_synced})
  );

  rce_sync #(
    .WIDTH(16)
  ) u_completed_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_stage2_n),
    .d(completed_gray),
    .q(completed_gray_synced)
  );

  rce_sync #(
    .WIDTH(16)
  ) u_errors_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_stage2_n),
    .d(errors_gray),
    .q(errors_gray_synced)
  );

  rce_sync #(
    .WIDTH(1)
  ) u_count_hold_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_stage2_n),
    .d(core_count_hold),
    .q(count_hold_synced)
  );

  // counts across a core reset
  // The hold flag is sampled at the same edges as the counts. While it is high a sample can be
  // taken as several Gray bits change, so the last value taken is read instead.
  assign completed_gray_read = count_hold_synced ? completed_gray_last_q : completed_gray_synced;
  assign errors_gray_read = count_hold_synced ? errors_gray_last_q : errors_gray_synced;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_stage2_n) begin
      completed_gray_last_q <= '0;
      errors_gray_last_q <= '0;
    end else begin
      completed_gray_last_q <= completed_gray_read;
      errors_gray_last_q <= errors_gray_read;
    end
  end

  assign completed_count = gray_to_binary(completed_gray_read);
  assign errors_count = gray_to_binary(errors_gray_read);

  // read data
  always_comb begin
    read_data = '0;
    if (select_identity) begin
      read_data = IDENTITY;
    end
    if (select_status) begin
      read_data = {29'd0, command_busy, idle_synced, in_reset_synced};
    end
    if (select_command) begin
      read_data = {command_busy, 22'd0, !command_write_q, 2'd0, command_index_q};
    end
    if (select_entry) begin
      read_data = volume_entry_q[32 * phase_word_q[2:0] +: 32];
    end
    if (select_completed) begin
      read_data = {16'd0, completed_count};
    end
    if (select_errors) begin
      read_data = {16'd0, errors_count};
    end
  end

  assign ahb_hrdata = read_data;

endmodule
