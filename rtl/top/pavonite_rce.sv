module pavonite_rce
  import rce_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  // descriptor queue
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [255:0] desc_data,

  // completion queue
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // AXI4 manager
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AHB-Lite control port
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic          core_rst_stage1_n;
  logic          core_rst_stage2_n;
  logic          core_rst_stage3_n;
  logic          port_open;
  logic          desc_port_open;
  logic          cpl_port_open;
  logic          desc_ready_open;
  logic          cpl_valid_open;
  logic          awvalid_open;
  logic          wvalid_open;
  logic          bready_open;
  logic          arvalid_open;
  logic          rready_open;

  // descriptor path
  logic          queue_head_valid;
  logic [255:0]  queue_head_data;
  logic          queue_head_pop;
  logic          queue_empty;
  logic          lookup_valid;
  logic [5:0]    lookup_index;
  logic [255:0]  volume_entry;
  logic          mapper_idle;
  logic          job_valid;
  logic          job_ready;
  job_t          job;
  logic [31:0]   src_last_stripe;
  logic [31:0]   dst_last_stripe;
  logic          range_room;

  // completion path
  logic          seq_free;
  logic [2:0]    seq_next;
  logic [2:0]    oldest_seq;
  logic          completion_room;
  logic          error_valid;
  logic [2:0]    error_seq;
  logic [3:0]    error_status;
  logic          push_valid;
  logic [63:0]   push_data;

  // control crossing
  logic          vol_req_valid;
  logic          vol_req_write;
  logic [5:0]    vol_req_index;
  logic [255:0]  vol_req_entry;
  logic          vol_req_done;
  logic          core_idle;
  logic          cpl_event;
  logic          cpl_event_error;

  // engine
  logic          lock_req_valid;
  lock_request_t lock_req;
  logic          lock_req_done;
  logic          lock_req_granted;
  lock_handle_t  lock_handle;
  logic          release_src_valid;
  logic          release_dst_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  lock_handle_t  release_src_handle;
  lock_handle_t  release_dst_handle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          done_valid;
  logic [2:0]    done_seq;
  logic [3:0]    done_status;
  logic [31:0]   done_crc;

  // channels
  logic [3:0]    ch_cmd_valid;
  logic [3:0]    ch_cmd_ready;
  logic [6:0]    ch_cmd_data [4];
  logic [3:0]    ch_rd_valid;
  logic [2:0]    ch_rd_kind [4];
  logic [6:0]    ch_rd_beat [4];
  logic [255:0]  ch_rd_data [4];
  logic [3:0]    ch_rd_err;
  logic [3:0]    ch_rd_seg_start;
  logic [3:0]    ch_rd_emit;
  logic [3:0]    ch_rd_first;
  logic [3:0]    ch_rd_rmw;
  logic [3:0]    ch_rd_coef [4];
  logic [4:0]    ch_rd_strb_lo [4];
  logic [4:0]    ch_rd_strb_hi [4];
  logic [3:0]    ch_rd_wlast;
  logic [3:0]    ch_rd_desc_last;
  logic [3:0]    ch_wr_valid;
  logic [255:0]  ch_wr_data [4];
  logic [31:0]   ch_wr_strb [4];
  logic [3:0]    ch_wr_last;
  logic [3:0]    ch_sts_valid;
  logic [3:0]    ch_sts_err;
  logic [31:0]   ch_sts_crc [4];

  // core reset pipeline
  // Stage 1 alone samples the asynchronous core_rst_n, and stage 2 alone samples stage 1, so every
  // later flop takes a resolved value. Stage 2 drives the partitions, which register it once more,
  // and stage 3 resets the top's units at the same edges.
  always_ff @(posedge core_clk) begin
    core_rst_stage1_n <= core_rst_n;
    core_rst_stage2_n <= core_rst_stage1_n;
  end

  // Stage 3 and the port_open copies below all register stage 2. Keep stops synthesis from
  // merging them, which would hang the units' reset tree on a flop placed beside a port.
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_rst_stage3_n <= core_rst_stage2_n;
  end

  // The descriptor and completion ports have 420 ps inside the block, too little to reach the west
  // edge from the spine, so each gets a copy of port_open that is placed beside its pins.
  (* keep *)
  always_ff @(posedge core_clk) begin
    port_open <= core_rst_stage2_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    desc_port_open <= core_rst_stage2_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    cpl_port_open <= core_rst_stage2_n;
  end

  // handshake pin gates
  // The raw reset closes the handshake pins at its assertion, between edges, and stages 1 and 2
  // keep them closed until port_open falls, while the units still run on with their state from
  // before the reset. No register reads the raw reset. Each pin has a kit gate of its own, so that
  // synthesis cannot share the reset terms between the west and south edges and each gate can be
  // placed beside its pin.
  AND4x1_ASAP7_75t_R u_desc_ready_gate (
    .A (desc_ready_open),
    .B (core_rst_n),
    .C (core_rst_stage1_n),
    .D (core_rst_stage2_n),
    .Y (desc_ready)
  );

  AND4x1_ASAP7_75t_R u_cpl_valid_gate (
    .A (cpl_valid_open),
    .B (core_rst_n),
    .C (core_rst_stage1_n),
    .D (core_rst_stage2_n),
    .Y (cpl_valid)
  );

  AND4x1_ASAP7_75t_R u_awvalid_gate (
    .A (awvalid_open),
    .B (core_rst_n),
    .C (core_rst_stage1_n),
    .D (core_rst_stage2_n),
    .Y (m_axi_awvalid)
  );

  AND4x1_ASAP7_75t_R u_wvalid_gate (
    .A (wvalid_open),
    .B (core_rst_n),
    .C (core_rst_stage1_n),
    .D (core_rst_stage2_n),
    .Y (m_axi_wvalid)
  );

  AND4x1_ASAP7_75t_R u_bready_gate (
    .A (bready_open),
    .B (core_rst_n),
    .C (core_rst_stage1_n),
    .D (core_rst_stage2_n),
    .Y (m_axi_bready)
  );

  AND4x1_ASAP7_75t_R u_arvalid_gate (
    .A (arvalid_open),
    .B (core_rst_n),
    .C (core_rst_stage1_n),
    .D (core_rst_stage2_n),
    .Y (m_axi_arvalid)
  );

  AND4x1_ASAP7_75t_R u_rready_gate (
    .A (rready_open),
    .B (core_rst_n),
    .C (core_rst_stage1_n),
    .D (core_rst_stage2_n),
    .Y (m_axi_rready)
  );

  // descriptor queue
  front_desc_queue u_desc_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_stage3_n),
    .port_open  (desc_port_open),
    .test_mode  (test_mode),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready_open),
    .desc_data  (desc_data),
    .head_valid (queue_head_valid),
    .head_data  (queue_head_data),
    .head_pop   (queue_head_pop),
    .empty      (queue_empty)
  );

  // volume table
  front_volume_table u_volume_table (
    .clk           (core_clk),
    .rst_n         (core_rst_stage3_n),
    .vol_req_valid (vol_req_valid),
    .vol_req_write (vol_req_write),
    .vol_req_index (vol_req_index),
    .vol_req_entry (vol_req_entry),
    .vol_req_done  (vol_req_done),
    .lookup_valid  (lookup_valid),
    .lookup_index  (lookup_index),
    .read_entry    (volume_entry)
  );

  // mapper
  front_mapper u_mapper (
    .clk             (core_clk),
    .rst_n           (core_rst_stage3_n),
    .test_mode       (test_mode),
    .head_valid      (queue_head_valid),
    .head_data       (queue_head_data),
    .head_pop        (queue_head_pop),
    .seq_free        (seq_free),
    .seq_next        (seq_next),
    .completion_room (completion_room),
    .error_valid     (error_valid),
    .error_seq       (error_seq),
    .error_status    (error_status),
    .lookup_valid    (lookup_valid),
    .lookup_index    (lookup_index),
    .lookup_entry    (volume_entry),
    .range_room      (range_room),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job             (job),
    .src_last_stripe (src_last_stripe),
    .dst_last_stripe (dst_last_stripe),
    .idle            (mapper_idle)
  );

  // stripe lock table
  front_lock_table u_lock_table (
    .clk                (core_clk),
    .rst_n              (core_rst_stage3_n),
    .test_mode          (test_mode),
    .lock_req_valid     (lock_req_valid),
    .lock_req           (lock_req),
    .lock_req_done      (lock_req_done),
    .lock_req_granted   (lock_req_granted),
    .lock_handle        (lock_handle),
    .release_dst_valid  (release_dst_valid),
    .release_dst_entry  (release_dst_handle.dst_entry),
    .release_src_valid  (release_src_valid),
    .release_src0_valid (release_src_handle.src0_valid),
    .release_src0_entry (release_src_handle.src0_entry),
    .release_src1_valid (release_src_handle.src1_valid),
    .release_src1_entry (release_src_handle.src1_entry),
    .range_write        (job_valid & job_ready),
    .range_seq          (job.seq),
    .range_volume       (job.volume),
    .range_src_first    (job.src_stripe),
    .range_src_last     (src_last_stripe),
    .range_dst_first    (job.dst_stripe),
    .range_dst_last     (dst_last_stripe),
    .range_clear        (done_valid),
    .range_clear_seq    (done_seq),
    .oldest_seq         (oldest_seq),
    .range_room         (range_room)
  );

  // completion order and queue
  front_completion_order u_completion_order (
    .clk             (core_clk),
    .rst_n           (core_rst_stage3_n),
    .alloc           (queue_head_pop),
    .alloc_tag       (queue_head_data[15:8]),
    .alloc_seq       (seq_next),
    .alloc_free      (seq_free),
    .error_valid     (error_valid),
    .error_seq       (error_seq),
    .error_status    (error_status),
    .done_valid      (done_valid),
    .done_seq        (done_seq),
    .done_status     (done_status),
    .done_crc        (done_crc),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .queue_empty     (queue_empty),
    .mapper_idle     (mapper_idle),
    .oldest_seq      (oldest_seq),
    .core_idle       (core_idle),
    .cpl_event       (cpl_event),
    .cpl_event_error (cpl_event_error)
  );

  front_completion_queue u_completion_queue (
    .clk        (core_clk),
    .rst_n      (core_rst_stage3_n),
    .port_open  (cpl_port_open),
    .test_mode  (test_mode),
    .push_valid (push_valid),
    .push_data  (push_data),
    .cpl_valid  (cpl_valid_open),
    .cpl_ready  (cpl_ready),
    .cpl_data   (cpl_data),
    .room       (completion_room)
  );

  // control registers
  rce_control u_control (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .core_clk          (core_clk),
    .core_rst_stage2_n (core_rst_stage2_n),
    .core_rst_stage3_n (core_rst_stage3_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .vol_req_valid     (vol_req_valid),
    .vol_req_write     (vol_req_write),
    .vol_req_index     (vol_req_index),
    .vol_req_entry     (vol_req_entry),
    .vol_req_done      (vol_req_done),
    .vol_rsp_entry     (volume_entry),
    .core_idle         (core_idle),
    .cpl_event         (cpl_event),
    .cpl_event_error   (cpl_event_error)
  );

  // engine
  rce_engine u_engine (
    .core_clk           (core_clk),
    .rst_n              (core_rst_stage3_n),
    .port_open          (port_open),
    .test_mode          (test_mode),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job                (job),
    .lock_req_valid     (lock_req_valid),
    .lock_req           (lock_req),
    .lock_req_done      (lock_req_done),
    .lock_req_granted   (lock_req_granted),
    .lock_handle        (lock_handle),
    .release_src_valid  (release_src_valid),
    .release_src_handle (release_src_handle),
    .release_dst_valid  (release_dst_valid),
    .release_dst_handle (release_dst_handle),
    .done_valid         (done_valid),
    .done_seq           (done_seq),
    .done_status        (done_status),
    .done_crc           (done_crc),
    .m_axi_awid         (m_axi_awid),
    .m_axi_awaddr       (m_axi_awaddr),
    .m_axi_awlen        (m_axi_awlen),
    .m_axi_awvalid      (awvalid_open),
    .m_axi_awready      (m_axi_awready),
    .m_axi_wdata        (m_axi_wdata),
    .m_axi_wstrb        (m_axi_wstrb),
    .m_axi_wlast        (m_axi_wlast),
    .m_axi_wvalid       (wvalid_open),
    .m_axi_wready       (m_axi_wready),
    .m_axi_bid          (m_axi_bid),
    .m_axi_bresp        (m_axi_bresp),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (bready_open),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arvalid      (arvalid_open),
    .m_axi_arready      (m_axi_arready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (rready_open),
    .ch_cmd_valid       (ch_cmd_valid),
    .ch_cmd_ready       (ch_cmd_ready),
    .ch_cmd_data        (ch_cmd_data),
    .ch_rd_valid        (ch_rd_valid),
    .ch_rd_kind         (ch_rd_kind),
    .ch_rd_beat         (ch_rd_beat),
    .ch_rd_data         (ch_rd_data),
    .ch_rd_err          (ch_rd_err),
    .ch_rd_seg_start    (ch_rd_seg_start),
    .ch_rd_emit         (ch_rd_emit),
    .ch_rd_first        (ch_rd_first),
    .ch_rd_rmw          (ch_rd_rmw),
    .ch_rd_coef         (ch_rd_coef),
    .ch_rd_strb_lo      (ch_rd_strb_lo),
    .ch_rd_strb_hi      (ch_rd_strb_hi),
    .ch_rd_wlast        (ch_rd_wlast),
    .ch_rd_desc_last    (ch_rd_desc_last),
    .ch_wr_valid        (ch_wr_valid),
    .ch_wr_data         (ch_wr_data),
    .ch_wr_strb         (ch_wr_strb),
    .ch_wr_last         (ch_wr_last),
    .ch_sts_valid       (ch_sts_valid),
    .ch_sts_err         (ch_sts_err),
    .ch_sts_crc         (ch_sts_crc)
  );

  // channel 0
  stripe_channel u_channel_0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_stage2_n),
    .cmd_valid    (ch_cmd_valid[0]),
    .cmd_ready    (ch_cmd_ready[0]),
    .cmd_data     (ch_cmd_data[0]),
    .rd_valid     (ch_rd_valid[0]),
    .rd_kind      (ch_rd_kind[0]),
    .rd_beat      (ch_rd_beat[0]),
    .rd_data      (ch_rd_data[0]),
    .rd_err       (ch_rd_err[0]),
    .rd_seg_start (ch_rd_seg_start[0]),
    .rd_emit      (ch_rd_emit[0]),
    .rd_first     (ch_rd_first[0]),
    .rd_rmw       (ch_rd_rmw[0]),
    .rd_coef      (ch_rd_coef[0]),
    .rd_strb_lo   (ch_rd_strb_lo[0]),
    .rd_strb_hi   (ch_rd_strb_hi[0]),
    .rd_wlast     (ch_rd_wlast[0]),
    .rd_desc_last (ch_rd_desc_last[0]),
    .wr_valid     (ch_wr_valid[0]),
    .wr_data      (ch_wr_data[0]),
    .wr_strb      (ch_wr_strb[0]),
    .wr_last      (ch_wr_last[0]),
    .sts_valid    (ch_sts_valid[0]),
    .sts_err      (ch_sts_err[0]),
    .sts_crc      (ch_sts_crc[0]),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // channel 1
  stripe_channel u_channel_1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_stage2_n),
    .cmd_valid    (ch_cmd_valid[1]),
    .cmd_ready    (ch_cmd_ready[1]),
    .cmd_data     (ch_cmd_data[1]),
    .rd_valid     (ch_rd_valid[1]),
    .rd_kind      (ch_rd_kind[1]),
    .rd_beat      (ch_rd_beat[1]),
    .rd_data      (ch_rd_data[1]),
    .rd_err       (ch_rd_err[1]),
    .rd_seg_start (ch_rd_seg_start[1]),
    .rd_emit      (ch_rd_emit[1]),
    .rd_first     (ch_rd_first[1]),
    .rd_rmw       (ch_rd_rmw[1]),
    .rd_coef      (ch_rd_coef[1]),
    .rd_strb_lo   (ch_rd_strb_lo[1]),
    .rd_strb_hi   (ch_rd_strb_hi[1]),
    .rd_wlast     (ch_rd_wlast[1]),
    .rd_desc_last (ch_rd_desc_last[1]),
    .wr_valid     (ch_wr_valid[1]),
    .wr_data      (ch_wr_data[1]),
    .wr_strb      (ch_wr_strb[1]),
    .wr_last      (ch_wr_last[1]),
    .sts_valid    (ch_sts_valid[1]),
    .sts_err      (ch_sts_err[1]),
    .sts_crc      (ch_sts_crc[1]),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // channel 2
  stripe_channel u_channel_2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_stage2_n),
    .cmd_valid    (ch_cmd_valid[2]),
    .cmd_ready    (ch_cmd_ready[2]),
    .cmd_data     (ch_cmd_data[2]),
    .rd_valid     (ch_rd_valid[2]),
    .rd_kind      (ch_rd_kind[2]),
    .rd_beat      (ch_rd_beat[2]),
    .rd_data      (ch_rd_data[2]),
    .rd_err       (ch_rd_err[2]),
    .rd_seg_start (ch_rd_seg_start[2]),
    .rd_emit      (ch_rd_emit[2]),
    .rd_first     (ch_rd_first[2]),
    .rd_rmw       (ch_rd_rmw[2]),
    .rd_coef      (ch_rd_coef[2]),
    .rd_strb_lo   (ch_rd_strb_lo[2]),
    .rd_strb_hi   (ch_rd_strb_hi[2]),
    .rd_wlast     (ch_rd_wlast[2]),
    .rd_desc_last (ch_rd_desc_last[2]),
    .wr_valid     (ch_wr_valid[2]),
    .wr_data      (ch_wr_data[2]),
    .wr_strb      (ch_wr_strb[2]),
    .wr_last      (ch_wr_last[2]),
    .sts_valid    (ch_sts_valid[2]),
    .sts_err      (ch_sts_err[2]),
    .sts_crc      (ch_sts_crc[2]),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // channel 3
  stripe_channel u_channel_3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_stage2_n),
    .cmd_valid    (ch_cmd_valid[3]),
    .cmd_ready    (ch_cmd_ready[3]),
    .cmd_data     (ch_cmd_data[3]),
    .rd_valid     (ch_rd_valid[3]),
    .rd_kind      (ch_rd_kind[3]),
    .rd_beat      (ch_rd_beat[3]),
    .rd_data      (ch_rd_data[3]),
    .rd_err       (ch_rd_err[3]),
    .rd_seg_start (ch_rd_seg_start[3]),
    .rd_emit      (ch_rd_emit[3]),
    .rd_first     (ch_rd_first[3]),
    .rd_rmw       (ch_rd_rmw[3]),
    .rd_coef      (ch_rd_coef[3]),
    .rd_strb_lo   (ch_rd_strb_lo[3]),
    .rd_strb_hi   (ch_rd_strb_hi[3]),
    .rd_wlast     (ch_rd_wlast[3]),
    .rd_desc_last (ch_rd_desc_last[3]),
    .wr_valid     (ch_wr_valid[3]),
    .wr_data      (ch_wr_data[3]),
    .wr_strb      (ch_wr_strb[3]),
    .wr_last      (ch_wr_last[3]),
    .sts_valid    (ch_sts_valid[3]),
    .sts_err      (ch_sts_err[3]),
    .sts_crc      (ch_sts_crc[3]),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // top chains are stitched in the layout
  assign scan_out[3:0] = 4'd0;

endmodule
