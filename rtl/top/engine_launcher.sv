module engine_launcher
  import rce_pkg::*;
  import engine_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          port_open,
  input  logic          test_mode,

  // labelled slots
  input  logic          label_valid,
  input  slot_label_t   label,
  output logic          label_pop,

  // AXI R, into the skid
  input  logic [3:0]    m_axi_rid,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  output logic          read_pop,
  input  logic          read_warm,

  // write path
  input  logic          write_pop,
  input  logic          burst_room,
  output logic          burst_push,
  output logic [1:0]    burst_channel,
  output logic [34:0]   burst_beat,
  output logic [3:0]    burst_len,

  // step records for the B count
  input  logic [3:0]    record_room,
  output logic          record_push,
  output logic [1:0]    record_channel,
  output lock_handle_t  record_handle,
  output logic [7:0]    record_bursts,
  output logic          record_desc_last,

  output logic          release_src_valid,
  output lock_handle_t  release_src_handle,

  input  logic [3:0]    channel_free,
  output logic [3:0]    protocol_error,

  // spine registers
  output logic [3:0]    ch_rd_valid,
  output logic [2:0]    ch_rd_kind [4],
  output logic [6:0]    ch_rd_beat [4],
  output logic [255:0]  ch_rd_data [4],
  output logic [3:0]    ch_rd_err,
  output logic [3:0]    ch_rd_seg_start,
  output logic [3:0]    ch_rd_emit,
  output logic [3:0]    ch_rd_first,
  output logic [3:0]    ch_rd_rmw,
  output logic [3:0]    ch_rd_coef [4],
  output logic [4:0]    ch_rd_strb_lo [4],
  output logic [4:0]    ch_rd_strb_hi [4],
  output logic [3:0]    ch_rd_wlast,
  output logic [3:0]    ch_rd_desc_last
);

  // R skid, two entries in a ring
  logic [255:0] skid_data [2];
  logic [1:0]   skid_error;
  logic [1:0]   skid_bad_id;
  logic [1:0]   skid_last;
  logic         skid_read;
  logic         skid_write;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         rready;
  logic         r_push;

  // spine
  logic [2:0]   pair_kind [2];
  logic [6:0]   pair_beat [2];
  logic [255:0] pair_data [2];
  logic [1:0]   pair_err;
  logic [1:0]   pair_seg_start;
  logic [1:0]   pair_emit;
  logic [1:0]   pair_first;
  logic [1:0]   pair_rmw;
  logic [3:0]   pair_coef [2];
  logic [4:0]   pair_strb_lo [2];
  logic [4:0]   pair_strb_hi [2];
  logic [1:0]   pair_wlast;
  logic [1:0]   pair_desc_last;

  logic [3:0]   credit;
  logic [3:0]   blocked;
  logic [3:0]   emitted;
  logic [7:0]   step_bursts;
  logic         launch;
  logic [1:0]   channel;

  assign channel = label.channel;

  // launch the head label when its resources are there
  assign launch = label_valid
               && (!label.read || skid_count != 2'd0 && read_warm)
               && (!label.write || credit != 4'd0)
               && (!(label.write && label.burst_start) || burst_room)
               && !blocked[channel]
               && !(label.parity_gap && emitted[channel])
               && (!label.step_last || record_room[channel]);

  assign label_pop = launch;
  assign read_pop = launch && label.read;

  // R skid
  assign m_axi_rready = rready && port_open;
  assign r_push = m_axi_rvalid && m_axi_rready;
  assign skid_count_next = skid_count + 2'(r_push) - 2'(read_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      rready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      rready <= skid_count_next != 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (read_pop) begin
        skid_read <= !skid_read;
      end
      if (r_push) begin
        skid_write <= !skid_write;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_skid
    logic [255:0] data_q;
    logic         error_q;
    logic         bad_id_q;
    logic         last_q;
    logic         entry_clk;

    rce_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (r_push && skid_write == 1'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= m_axi_rdata;
      error_q <= m_axi_rresp == 2'b10 || m_axi_rresp == 2'b11;
      bad_id_q <= m_axi_rid != 4'd0;
      last_q <= m_axi_rlast;
    end

    assign skid_data[e] = data_q;
    assign skid_error[e] = error_q;
    assign skid_bad_id[e] = bad_id_q;
    assign skid_last[e] = last_q;
  end

  // W credit, the free W skid entries less the W beats in flight
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit <= 4'(W_SKID_DEPTH);
    end else begin
      credit <= credit - 4'(launch && label.write) + 4'(write_pop);
    end
  end

  // AW of each burst, counted per step
  assign burst_push = launch && label.write && label.burst_start;
  assign burst_channel = channel;
  assign burst_beat = label.burst_beat;
  assign burst_len = label.burst_len;

  assign record_push = launch && label.step_last;
  assign record_channel = channel;
  assign record_handle = label.handle;
  assign record_bursts = step_bursts + 8'(burst_push);
  assign record_desc_last = label.desc_last;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step_bursts <= 8'd0;
    end else if (record_push) begin
      step_bursts <= 8'd0;
    end else begin
      step_bursts <= step_bursts + 8'(burst_push);
    end
  end

  // per channel slot spacing and protocol errors
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      blocked <= 4'h0;
      emitted <= 4'h0;
      protocol_error <= 4'h0;
      release_src_valid <= 1'b0;
      release_src_handle <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        blocked[c] <= launch && channel == 2'(c) && label.half_rate;
        emitted[c] <= launch && channel == 2'(c) && label.emit;
        if (channel_free[c]) begin
          protocol_error[c] <= 1'b0;
        end else if (read_pop && channel == 2'(c) && (skid_bad_id[skid_read] || skid_last[skid_read] != label.read_last)) begin
          protocol_error[c] <= 1'b1;
        end
      end
      release_src_valid <= launch && label.step_read_last;
      if (launch && label.step_read_last) begin
        release_src_handle <= label.handle;
      end
    end
  end

  // spine registers, one beside each channel pair, driving both of its channels
  // they follow the head label whether or not it launches, so that launch only drives rd_valid
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ch_rd_valid <= 4'h0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        ch_rd_valid[c] <= launch && channel == 2'(c);
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : gen_pair
    logic [2:0]   kind_q;
    logic [6:0]   beat_q;
    logic         err_q;
    logic         seg_start_q;
    logic         emit_q;
    logic         first_q;
    logic         rmw_q;
    logic [3:0]   coef_q;
    logic [4:0]   strb_lo_q;
    logic [4:0]   strb_hi_q;
    logic         wlast_q;
    logic         desc_last_q;
    logic [255:0] data_q;
    logic         label_clk;
    logic         data_clk;

    // the gate stays open in reset so that the labels clear
    rce_clock_gate u_label_gate (
      .clk       (core_clk),
      .enable    (label_valid && channel[1] == 1'(p) || !rst_n),
      .test_mode (test_mode),
      .gated_clk (label_clk)
    );

    always_ff @(posedge label_clk) begin
      if (!rst_n) begin
        kind_q <= 3'd0;
        beat_q <= 7'd0;
        err_q <= 1'b0;
        seg_start_q <= 1'b0;
        emit_q <= 1'b0;
        first_q <= 1'b0;
        rmw_q <= 1'b0;
        coef_q <= 4'd0;
        strb_lo_q <= 5'd0;
        strb_hi_q <= 5'd0;
        wlast_q <= 1'b0;
        desc_last_q <= 1'b0;
      end else begin
        kind_q <= label.kind;
        beat_q <= label.beat;
        err_q <= label.read && skid_error[skid_read];
        seg_start_q <= label.seg_start;
        emit_q <= label.emit;
        first_q <= label.first;
        rmw_q <= label.rmw;
        coef_q <= label.coef;
        strb_lo_q <= label.strb_lo;
        strb_hi_q <= label.strb_hi;
        wlast_q <= label.wlast;
        desc_last_q <= label.desc_last;
      end
    end

    rce_clock_gate u_data_gate (
      .clk       (core_clk),
      .enable    (label_valid && label.read && channel[1] == 1'(p)),
      .test_mode (test_mode),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= skid_data[skid_read];
    end

    assign pair_kind[p] = kind_q;
    assign pair_beat[p] = beat_q;
    assign pair_err[p] = err_q;
    assign pair_seg_start[p] = seg_start_q;
    assign pair_emit[p] = emit_q;
    assign pair_first[p] = first_q;
    assign pair_rmw[p] = rmw_q;
    assign pair_coef[p] = coef_q;
    assign pair_strb_lo[p] = strb_lo_q;
    assign pair_strb_hi[p] = strb_hi_q;
    assign pair_wlast[p] = wlast_q;
    assign pair_desc_last[p] = desc_last_q;
    assign pair_data[p] = data_q;
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ch_rd_kind[c] = pair_kind[c / 2];
      ch_rd_beat[c] = pair_beat[c / 2];
      ch_rd_data[c] = pair_data[c / 2];
      ch_rd_err[c] = pair_err[c / 2];
      ch_rd_seg_start[c] = pair_seg_start[c / 2];
      ch_rd_emit[c] = pair_emit[c / 2];
      ch_rd_first[c] = pair_first[c / 2];
      ch_rd_rmw[c] = pair_rmw[c / 2];
      ch_rd_coef[c] = pair_coef[c / 2];
      ch_rd_strb_lo[c] = pair_strb_lo[c / 2];
      ch_rd_strb_hi[c] = pair_strb_hi[c / 2];
      ch_rd_wlast[c] = pair_wlast[c / 2];
      ch_rd_desc_last[c] = pair_desc_last[c / 2];
    end
  end

endmodule
