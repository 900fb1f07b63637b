module stripe_channel
  import rce_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // descriptor setup
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [6:0]   cmd_data,

  // slots from the sequencer
  input  logic         rd_valid,
  input  logic [2:0]   rd_kind,
  input  logic [6:0]   rd_beat,
  input  logic [255:0] rd_data,
  input  logic         rd_err,
  input  logic         rd_seg_start,
  input  logic         rd_emit,
  input  logic         rd_first,
  input  logic         rd_rmw,
  input  logic [3:0]   rd_coef,
  input  logic [4:0]   rd_strb_lo,
  input  logic [4:0]   rd_strb_hi,
  input  logic         rd_wlast,
  input  logic         rd_desc_last,

  // write beats
  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_strb,
  output logic         wr_last,

  // descriptor status
  output logic         sts_valid,
  output logic         sts_err,
  output logic [31:0]  sts_crc,

  // test
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic         rst_n;
  logic [31:0]  carry_select;
  logic [1:0]   coarse_shift;
  logic [2:0]   fine_shift;
  logic         raid6;

  logic         ingress_valid;
  logic [2:0]   ingress_kind;
  logic [6:0]   ingress_beat;
  logic [255:0] ingress_data;
  logic         ingress_err;
  logic         ingress_seg_start;
  logic         ingress_emit;
  logic         ingress_first;
  logic         ingress_rmw;
  logic [3:0]   ingress_coef;
  logic [4:0]   ingress_strb_lo;
  logic [4:0]   ingress_strb_hi;
  logic         ingress_wlast;
  logic         ingress_desc_last;

  logic         coarse_valid;
  logic         cache_write;
  logic         cache_read;
  logic [6:0]   coarse_beat;
  logic [255:0] coarse_data;
  logic [3:0]   coarse_coef;

  logic         fine_valid;
  logic         fine_load_p;
  logic         fine_load_q;
  logic         fine_load_d;
  logic         fine_emit;
  logic         fine_read_p;
  logic         fine_read_q;
  logic         fine_first;
  logic         fine_rmw;
  logic         fine_error;
  logic [6:0]   fine_beat;
  logic [255:0] fine_data;
  logic [31:0]  fine_mask;
  logic         fine_wlast;
  logic         fine_desc_last;

  logic [255:0] cache_data;
  logic         cache_bad;
  logic         p_bad;
  logic         q_bad;
  logic         p_read;
  logic         q_read;
  logic [255:0] p_data;
  logic [255:0] q_data;

  logic         delta_done;
  logic         delta_p_write;
  logic         delta_q_write;
  logic         delta_keep;
  logic         delta_w_valid;
  logic         delta_read_p;
  logic         delta_read_q;
  logic [6:0]   delta_beat;
  logic [255:0] delta_data;
  logic [31:0]  delta_strb;
  logic         delta_wlast;
  logic [255:0] p_term;
  logic [255:0] q_term;
`ifdef RCE_FINAL
  logic [31:0]  source_crc;
`endif

  // reset, descriptor and status
  channel_control u_control (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data[5:0]),
    .carry_select (carry_select),
    .coarse_shift (coarse_shift),
    .fine_shift   (fine_shift),
    .raid6        (raid6),
    .slot_valid   (ingress_valid),
    .slot_err     (ingress_err),
    .slot_done    (delta_done),
`ifdef RCE_FINAL
    .source_crc   (source_crc),
`endif
    .sts_valid    (sts_valid),
    .sts_err      (sts_err),
    .sts_crc      (sts_crc)
  );

  // e2
  channel_ingress u_ingress (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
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
    .valid        (ingress_valid),
    .kind         (ingress_kind),
    .beat         (ingress_beat),
    .data         (ingress_data),
    .err          (ingress_err),
    .seg_start    (ingress_seg_start),
    .emit         (ingress_emit),
    .first        (ingress_first),
    .rmw          (ingress_rmw),
    .coef         (ingress_coef),
    .strb_lo      (ingress_strb_lo),
    .strb_hi      (ingress_strb_hi),
    .wlast        (ingress_wlast),
    .desc_last    (ingress_desc_last)
  );

  // e3 and e4
  channel_realigner u_realigner (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .carry_select      (carry_select),
    .coarse_shift      (coarse_shift),
    .fine_shift        (fine_shift),
    .ingress_valid     (ingress_valid),
    .ingress_kind      (ingress_kind),
    .ingress_beat      (ingress_beat),
    .ingress_data      (ingress_data),
    .ingress_err       (ingress_err),
    .ingress_seg_start (ingress_seg_start),
    .ingress_emit      (ingress_emit),
    .ingress_first     (ingress_first),
    .ingress_rmw       (ingress_rmw),
    .ingress_coef      (ingress_coef),
    .ingress_strb_lo   (ingress_strb_lo),
    .ingress_strb_hi   (ingress_strb_hi),
    .ingress_wlast     (ingress_wlast),
    .ingress_desc_last (ingress_desc_last),
    .coarse_valid      (coarse_valid),
    .cache_write       (cache_write),
    .cache_read        (cache_read),
    .coarse_beat       (coarse_beat),
    .coarse_data       (coarse_data),
    .coarse_coef       (coarse_coef),
    .fine_valid        (fine_valid),
    .fine_load_p       (fine_load_p),
    .fine_load_q       (fine_load_q),
    .fine_load_d       (fine_load_d),
    .fine_emit         (fine_emit),
    .fine_read_p       (fine_read_p),
    .fine_read_q       (fine_read_q),
    .fine_first        (fine_first),
    .fine_rmw          (fine_rmw),
    .fine_error        (fine_error),
    .fine_beat         (fine_beat),
    .fine_data         (fine_data),
    .fine_mask         (fine_mask),
    .fine_wlast        (fine_wlast),
    .fine_desc_last    (fine_desc_last)
  );

  // old data, written at e4 by LOAD_D, read at e4 for a read-modify-write beat
  channel_stripe_cache u_stripe_cache (
    .clk          (core_clk),
    .access_write (cache_write),
    .access_read  (cache_read),
    .access_beat  (coarse_beat),
    .write_data   (coarse_data),
    .read_data    (cache_data),
    .flag_write   (fine_load_d),
    .flag_beat    (fine_beat),
    .flag_error   (fine_error),
    .flag_bad     (cache_bad)
  );

`ifdef RCE_FINAL
  // source bytes of the realigned beat, from e4
  channel_crc u_crc (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (cmd_valid & cmd_ready),
    .start_enable (cmd_data[6]),
    .beat_emit    (fine_emit),
    .beat_data    (fine_data),
    .beat_mask    (fine_mask),
    .crc          (source_crc)
  );
`endif

  // e5, fed by the realigned beat
  channel_delta_q u_delta_q (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .raid6          (raid6),
    .coarse_valid   (coarse_valid),
    .coarse_coef    (coarse_coef),
    .fine_valid     (fine_valid),
    .fine_load_p    (fine_load_p),
    .fine_load_q    (fine_load_q),
    .fine_emit      (fine_emit),
    .fine_read_p    (fine_read_p),
    .fine_read_q    (fine_read_q),
    .fine_first     (fine_first),
    .fine_rmw       (fine_rmw),
    .fine_error     (fine_error),
    .fine_beat      (fine_beat),
    .fine_data      (fine_data),
    .fine_mask      (fine_mask),
    .fine_wlast     (fine_wlast),
    .fine_desc_last (fine_desc_last),
    .cache_data     (cache_data),
    .cache_bad      (cache_bad),
    .p_bad          (p_bad),
    .q_bad          (q_bad),
    .p_read         (p_read),
    .q_read         (q_read),
    .delta_done     (delta_done),
    .delta_p_write  (delta_p_write),
    .delta_q_write  (delta_q_write),
    .delta_keep     (delta_keep),
    .delta_w_valid  (delta_w_valid),
    .delta_read_p   (delta_read_p),
    .delta_read_q   (delta_read_q),
    .delta_beat     (delta_beat),
    .delta_data     (delta_data),
    .delta_strb     (delta_strb),
    .delta_wlast    (delta_wlast),
    .p_term         (p_term),
    .q_term         (q_term)
  );

  // accumulators, read at e5 and written at e6
  channel_accumulator u_p_accumulator (
    .clk         (core_clk),
    .slot_beat   (fine_beat),
    .read_valid  (p_read),
    .load_valid  (fine_load_p),
    .first_valid (fine_first),
    .load_error  (fine_error),
    .flag_bad    (p_bad),
    .read_data   (p_data),
    .write_valid (delta_p_write),
    .write_beat  (delta_beat),
    .write_keep  (delta_keep),
    .write_term  (p_term)
  );

  channel_accumulator u_q_accumulator (
    .clk         (core_clk),
    .slot_beat   (fine_beat),
    .read_valid  (q_read),
    .load_valid  (fine_load_q),
    .first_valid (fine_first),
    .load_error  (fine_error),
    .flag_bad    (q_bad),
    .read_data   (q_data),
    .write_valid (delta_q_write),
    .write_beat  (delta_beat),
    .write_keep  (delta_keep),
    .write_term  (q_term)
  );

  // e6
  channel_egress u_egress (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .delta_w_valid (delta_w_valid),
    .delta_read_p  (delta_read_p),
    .delta_read_q  (delta_read_q),
    .delta_data    (delta_data),
    .delta_strb    (delta_strb),
    .delta_wlast   (delta_wlast),
    .p_data        (p_data),
    .q_data        (q_data),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_last       (wr_last)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
