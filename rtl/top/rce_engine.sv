module rce_engine
  import rce_pkg::*;
  import engine_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          port_open,
  input  logic          test_mode,

  // jobs from the front
  input  logic          job_valid,
  output logic          job_ready,
  input  job_t          job,

  // lock table
  output logic          lock_req_valid,
  output lock_request_t lock_req,
  input  logic          lock_req_done,
  input  logic          lock_req_granted,
  input  lock_handle_t  lock_handle,
  output logic          release_src_valid,
  output lock_handle_t  release_src_handle,
  output logic          release_dst_valid,
  output lock_handle_t  release_dst_handle,

  // descriptor done
  output logic          done_valid,
  output logic [2:0]    done_seq,
  output logic [3:0]    done_status,
  output logic [31:0]   done_crc,

  // AXI4 manager
  output logic [3:0]    m_axi_awid,
  output logic [39:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [255:0]  m_axi_wdata,
  output logic [31:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [3:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,
  output logic [3:0]    m_axi_arid,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [3:0]    m_axi_rid,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,

  // channels
  output logic [3:0]    ch_cmd_valid,
  input  logic [3:0]    ch_cmd_ready,
  output logic [6:0]    ch_cmd_data [4],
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
  output logic [3:0]    ch_rd_desc_last,
  input  logic [3:0]    ch_wr_valid,
  input  logic [255:0]  ch_wr_data [4],
  input  logic [31:0]   ch_wr_strb [4],
  input  logic [3:0]    ch_wr_last,
  input  logic [3:0]    ch_sts_valid,
  input  logic [3:0]    ch_sts_err,
  input  logic [31:0]   ch_sts_crc [4]
);

  logic         plan_valid;
  logic         plan_take;
  plan_job_t    plan_job;
  logic [3:0]   channel_free;
  logic [2:0]   channel_seq [4];

  logic         item_valid;
  read_run_t    item_read;
  slot_run_t    item_slot;
  logic         item_room;
  logic         read_available;
  logic         read_run;
  logic [34:0]  read_beat;
  logic [7:0]   read_count;
  logic         read_take;
  logic         slot_available;
  slot_run_t    slot_item;
  logic         slot_take;

  logic         label_valid;
  slot_label_t  label;
  logic         label_pop;
  logic         read_pop;
  logic         read_warm;

  logic         write_pop;
  logic         burst_room;
  logic         burst_push;
  logic [1:0]   burst_channel;
  logic [34:0]  burst_beat;
  logic [3:0]   burst_len;

  logic [3:0]   record_room;
  logic         record_push;
  logic [1:0]   record_channel;
  lock_handle_t record_handle;
  logic [7:0]   record_bursts;
  logic         record_desc_last;
  logic [3:0]   protocol_error;

  engine_intake u_intake (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job          (job),
    .ch_cmd_valid (ch_cmd_valid),
    .ch_cmd_ready (ch_cmd_ready),
    .ch_cmd_data  (ch_cmd_data),
    .plan_valid   (plan_valid),
    .plan_take    (plan_take),
    .plan_job     (plan_job),
    .channel_free (channel_free),
    .channel_seq  (channel_seq)
  );

  engine_planner u_planner (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .job_valid        (plan_valid),
    .job_take         (plan_take),
    .job              (plan_job),
    .lock_req_valid   (lock_req_valid),
    .lock_req         (lock_req),
    .lock_req_done    (lock_req_done),
    .lock_req_granted (lock_req_granted),
    .lock_handle      (lock_handle),
    .item_valid       (item_valid),
    .item_read        (item_read),
    .item_slot        (item_slot),
    .item_room        (item_room)
  );

  engine_plan_queue u_plan_queue (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .write_valid    (item_valid),
    .write_read     (item_read),
    .write_slot     (item_slot),
    .write_room     (item_room),
    .read_available (read_available),
    .read_run       (read_run),
    .read_beat      (read_beat),
    .read_count     (read_count),
    .read_take      (read_take),
    .slot_available (slot_available),
    .slot_item      (slot_item),
    .slot_take      (slot_take)
  );

  engine_reader u_reader (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .port_open      (port_open),
    .read_available (read_available),
    .read_run       (read_run),
    .read_beat      (read_beat),
    .read_count     (read_count),
    .read_take      (read_take),
    .read_pop       (read_pop),
    .read_warm      (read_warm),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready)
  );

  engine_slots u_slots (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .slot_available (slot_available),
    .slot_item      (slot_item),
    .slot_take      (slot_take),
    .label_valid    (label_valid),
    .label          (label),
    .label_pop      (label_pop)
  );

  engine_launcher u_launcher (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .port_open          (port_open),
    .test_mode          (test_mode),
    .label_valid        (label_valid),
    .label              (label),
    .label_pop          (label_pop),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .read_pop           (read_pop),
    .read_warm          (read_warm),
    .write_pop          (write_pop),
    .burst_room         (burst_room),
    .burst_push         (burst_push),
    .burst_channel      (burst_channel),
    .burst_beat         (burst_beat),
    .burst_len          (burst_len),
    .record_room        (record_room),
    .record_push        (record_push),
    .record_channel     (record_channel),
    .record_handle      (record_handle),
    .record_bursts      (record_bursts),
    .record_desc_last   (record_desc_last),
    .release_src_valid  (release_src_valid),
    .release_src_handle (release_src_handle),
    .channel_free       (channel_free),
    .protocol_error     (protocol_error),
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
    .ch_rd_desc_last    (ch_rd_desc_last)
  );

  engine_writer u_writer (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .port_open     (port_open),
    .test_mode     (test_mode),
    .burst_push    (burst_push),
    .burst_channel (burst_channel),
    .burst_beat    (burst_beat),
    .burst_len     (burst_len),
    .burst_room    (burst_room),
    .ch_wr_valid   (ch_wr_valid),
    .ch_wr_data    (ch_wr_data),
    .ch_wr_strb    (ch_wr_strb),
    .ch_wr_last    (ch_wr_last),
    .write_pop     (write_pop),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready)
  );

  engine_completion u_completion (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .port_open          (port_open),
    .test_mode          (test_mode),
    .m_axi_bid          (m_axi_bid),
    .m_axi_bresp        (m_axi_bresp),
    .m_axi_bvalid       (m_axi_bvalid),
    .m_axi_bready       (m_axi_bready),
    .record_push        (record_push),
    .record_channel     (record_channel),
    .record_handle      (record_handle),
    .record_bursts      (record_bursts),
    .record_desc_last   (record_desc_last),
    .record_room        (record_room),
    .release_dst_valid  (release_dst_valid),
    .release_dst_handle (release_dst_handle),
    .ch_sts_valid       (ch_sts_valid),
    .ch_sts_err         (ch_sts_err),
    .ch_sts_crc         (ch_sts_crc),
    .channel_seq        (channel_seq),
    .protocol_error     (protocol_error),
    .done_valid         (done_valid),
    .done_seq           (done_seq),
    .done_status        (done_status),
    .done_crc           (done_crc),
    .channel_free       (channel_free)
  );

endmodule
