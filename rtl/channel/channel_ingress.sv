module channel_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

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

  output logic         valid,
  output logic [2:0]   kind,
  output logic [6:0]   beat,
  output logic [255:0] data,
  output logic         err,
  output logic         seg_start,
  output logic         emit,
  output logic         first,
  output logic         rmw,
  output logic [3:0]   coef,
  output logic [4:0]   strb_lo,
  output logic [4:0]   strb_hi,
  output logic         wlast,
  output logic         desc_last
);

  logic slot_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= rd_valid;
    end
  end

  rce_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (rd_valid),
    .test_mode (test_mode),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    kind <= rd_kind;
    beat <= rd_beat;
    data <= rd_data;
    err <= rd_err;
    seg_start <= rd_seg_start;
    emit <= rd_emit;
    first <= rd_first;
    rmw <= rd_rmw;
    coef <= rd_coef;
    strb_lo <= rd_strb_lo;
    strb_hi <= rd_strb_hi;
    wlast <= rd_wlast;
    desc_last <= rd_desc_last;
  end

endmodule
