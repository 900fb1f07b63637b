module channel_realigner
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // descriptor settings
  input  logic [31:0]  carry_select,
  input  logic [1:0]   coarse_shift,
  input  logic [2:0]   fine_shift,

  // ingress register
  input  logic         ingress_valid,
  input  logic [2:0]   ingress_kind,
  input  logic [6:0]   ingress_beat,
  input  logic [255:0] ingress_data,
  input  logic         ingress_err,
  input  logic         ingress_seg_start,
  input  logic         ingress_emit,
  input  logic         ingress_first,
  input  logic         ingress_rmw,
  input  logic [3:0]   ingress_coef,
  input  logic [4:0]   ingress_strb_lo,
  input  logic [4:0]   ingress_strb_hi,
  input  logic         ingress_wlast,
  input  logic         ingress_desc_last,

  // stage 1, stripe cache access
  output logic         coarse_valid,
  output logic         cache_write,
  output logic         cache_read,
  output logic [6:0]   coarse_beat,
  output logic [255:0] coarse_data,
  output logic [3:0]   coarse_coef,

  // stage 2, destination beat
  output logic         fine_valid,
  output logic         fine_load_p,
  output logic         fine_load_q,
  output logic         fine_load_d,
  output logic         fine_emit,
  output logic         fine_read_p,
  output logic         fine_read_q,
  output logic         fine_first,
  output logic         fine_rmw,
  output logic         fine_error,
  output logic [6:0]   fine_beat,
  output logic [255:0] fine_data,
  output logic [31:0]  fine_mask,
  output logic         fine_wlast,
  output logic         fine_desc_last
);

  logic         is_load_p;
  logic         is_load_q;
  logic         is_load_d;
  logic         is_load;
  logic         is_data;
  logic         is_flush;
  logic         emits;
  logic [31:0]  from_carry;
  logic [255:0] selected;
  logic [1:0]   coarse_amount;
  logic [255:0] coarse_next;
  logic         carry_used;
  logic         data_error;
  logic         source_error;
  logic [255:0] carry;
  logic         carry_err;
  logic         carry_clk;
  logic         coarse_clk;
  logic         coarse_load_p;
  logic         coarse_load_q;
  logic         coarse_load_d;
  logic         coarse_emit;
  logic         coarse_read_p;
  logic         coarse_read_q;
  logic         coarse_load;
  logic         coarse_first;
  logic         coarse_rmw;
  logic         coarse_error;
  logic [2:0]   coarse_fine_amount;
  logic [4:0]   coarse_strb_lo;
  logic [4:0]   coarse_strb_hi;
  logic         coarse_wlast;
  logic         coarse_desc_last;
  logic [255:0] fine_next;
  logic [31:0]  mask_next;
  logic         fine_clk;

  // slot decode
  assign is_load_p = ingress_kind == SLOT_LOAD_P;
  assign is_load_q = ingress_kind == SLOT_LOAD_Q;
  assign is_load_d = ingress_kind == SLOT_LOAD_D;
  assign is_load = is_load_p | is_load_q | is_load_d;
  assign is_data = ingress_kind == SLOT_DATA;
  assign is_flush = ingress_kind == SLOT_FLUSH;
  assign emits = (is_data & ingress_emit) | is_flush;

  // current or carry byte
  // The carry is not cleared at a segment start, nor the current beat zeroed for a FLUSH slot,
  // because the bytes they would supply there lie outside the strobes.
  assign from_carry = {32{~is_load}} & carry_select;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      selected[8*k +: 8] = from_carry[k] ? carry[8*k +: 8] : ingress_data[8*k +: 8];
    end
  end

  // coarse rotate by 8-byte steps
  assign coarse_amount = is_load ? 2'd0 : coarse_shift;
  assign coarse_next = 256'({selected, selected} >> (64 * coarse_amount));

  // source beats behind the destination beat
  // In a legal slot stream every emitted beat takes a strobed byte from each source beat that
  // it overlaps, so the error rule needs no strobe arithmetic. The carry supplies bytes unless rot is 32.
  assign carry_used = carry_select[31] & ~ingress_seg_start;
  assign data_error = ingress_err | (carry_err & carry_used);
  assign source_error = is_load ? ingress_err : data_error;

  // carry, the previous source beat of the segment
  rce_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (ingress_valid & is_data),
    .test_mode (test_mode),
    .gated_clk (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= ingress_data;
    carry_err <= ingress_err;
  end

  // stage 1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
      coarse_load_p <= 1'b0;
      coarse_load_q <= 1'b0;
      coarse_load_d <= 1'b0;
      coarse_emit <= 1'b0;
      coarse_read_p <= 1'b0;
      coarse_read_q <= 1'b0;
    end else begin
      coarse_valid <= ingress_valid;
      coarse_load_p <= ingress_valid & is_load_p;
      coarse_load_q <= ingress_valid & is_load_q;
      coarse_load_d <= ingress_valid & is_load_d;
      coarse_emit <= ingress_valid & emits;
      coarse_read_p <= ingress_valid & (ingress_kind == SLOT_READ_P);
      coarse_read_q <= ingress_valid & (ingress_kind == SLOT_READ_Q);
    end
  end

  rce_clock_gate u_coarse_gate (
    .clk       (clk),
    .enable    (ingress_valid),
    .test_mode (test_mode),
    .gated_clk (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_data <= coarse_next;
    coarse_fine_amount <= is_load ? 3'd0 : fine_shift;
    coarse_load <= is_load;
    coarse_beat <= ingress_beat;
    coarse_first <= emits & ingress_first;
    coarse_rmw <= emits & ingress_rmw;
    coarse_coef <= emits ? ingress_coef : 4'd0;
    coarse_error <= source_error;
    coarse_strb_lo <= ingress_strb_lo;
    coarse_strb_hi <= ingress_strb_hi;
    coarse_wlast <= ingress_wlast;
    coarse_desc_last <= ingress_desc_last;
  end

  assign cache_write = coarse_load_d;
  assign cache_read = coarse_emit & coarse_rmw;

  // fine rotate and strobes
  assign fine_next = 256'({coarse_data, coarse_data} >> (8 * coarse_fine_amount));

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      mask_next[b] = coarse_load | (5'(b) >= coarse_strb_lo && 5'(b) <= coarse_strb_hi);
    end
  end

  // stage 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_valid <= 1'b0;
      fine_load_p <= 1'b0;
      fine_load_q <= 1'b0;
      fine_load_d <= 1'b0;
      fine_emit <= 1'b0;
      fine_read_p <= 1'b0;
      fine_read_q <= 1'b0;
    end else begin
      fine_valid <= coarse_valid;
      fine_load_p <= coarse_load_p;
      fine_load_q <= coarse_load_q;
      fine_load_d <= coarse_load_d;
      fine_emit <= coarse_emit;
      fine_read_p <= coarse_read_p;
      fine_read_q <= coarse_read_q;
    end
  end

  rce_clock_gate u_fine_gate (
    .clk       (clk),
    .enable    (coarse_valid),
    .test_mode (test_mode),
    .gated_clk (fine_clk)
  );

  always_ff @(posedge fine_clk) begin
    fine_data <= fine_next;
    fine_mask <= mask_next;
    fine_beat <= coarse_beat;
    fine_first <= coarse_first;
    fine_rmw <= coarse_rmw;
    fine_error <= coarse_error;
    fine_wlast <= coarse_wlast;
    fine_desc_last <= coarse_desc_last;
  end

endmodule
