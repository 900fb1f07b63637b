module channel_delta_q
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         raid6,

  // coefficient of the slot in realign stage 1
  input  logic         coarse_valid,
  input  logic [3:0]   coarse_coef,

  // slot in realign stage 2
  input  logic         fine_valid,
  input  logic         fine_load_p,
  input  logic         fine_load_q,
  input  logic         fine_emit,
  input  logic         fine_read_p,
  input  logic         fine_read_q,
  input  logic         fine_first,
  input  logic         fine_rmw,
  input  logic         fine_error,
  input  logic [6:0]   fine_beat,
  input  logic [255:0] fine_data,
  input  logic [31:0]  fine_mask,
  input  logic         fine_wlast,
  input  logic         fine_desc_last,

  // old data and bad-beat flags of that slot's beat
  input  logic [255:0] cache_data,
  input  logic         cache_bad,
  input  logic         p_bad,
  input  logic         q_bad,

  // accumulator reads
  output logic         p_read,
  output logic         q_read,

  // delta stage register
  output logic         delta_done,
  output logic         delta_p_write,
  output logic         delta_q_write,
  output logic         delta_keep,
  output logic         delta_w_valid,
  output logic         delta_read_p,
  output logic         delta_read_q,
  output logic [6:0]   delta_beat,
  output logic [255:0] delta_data,
  output logic [31:0]  delta_strb,
  output logic         delta_wlast,
  output logic [255:0] p_term,
  output logic [255:0] q_term
);

  logic [63:0]  matrix;
  logic         matrix_clk;
  logic         rmw_bad;
  logic         read_bad;
  logic [31:0]  old_enable;
  logic [255:0] delta;
  logic [255:0] q_next;
  logic [255:0] q_held;
  logic         tag_clk;
  logic         data_clk;
  logic         q_clk;

  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
  endfunction

  // column j of the matrix is g_i * 2^j = 2^(i + j)
  function automatic logic [63:0] coefficient_matrix(input logic [3:0] index);
    logic [7:0] column;
    column = 8'h01;
    for (int step = 0; step < 15; step++) begin
      if (4'(step) < index) begin
        column = times_two(column);
      end
    end
    for (int j = 0; j < 8; j++) begin
      coefficient_matrix[8*j +: 8] = column;
      column = times_two(column);
    end
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [63:0] coefficients, input logic [7:0] value);
    gf_multiply = 8'h00;
    for (int j = 0; j < 8; j++) begin
      gf_multiply = gf_multiply ^ (coefficients[8*j +: 8] & {8{value[j]}});
    end
  endfunction

  // coefficient matrix, one stage ahead
  rce_clock_gate u_matrix_gate (
    .clk       (clk),
    .enable    (coarse_valid),
    .test_mode (test_mode),
    .gated_clk (matrix_clk)
  );

  always_ff @(posedge matrix_clk) begin
    matrix <= coefficient_matrix(coarse_coef);
  end

  // read error rule
  assign rmw_bad = fine_rmw & (fine_error | cache_bad | p_bad | (raid6 & q_bad));
  assign read_bad = (fine_read_p & p_bad) | (fine_read_q & q_bad);

  // delta
  assign old_enable = fine_mask & {32{fine_rmw}};

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      delta[8*b +: 8] = (fine_data[8*b +: 8] & {8{fine_mask[b]}}) ^ (cache_data[8*b +: 8] & {8{old_enable[b]}});
    end
  end

  // q lanes
  if (Q_LANES == 32) begin : g_full_lanes

    always_comb begin
      for (int lane = 0; lane < 32; lane++) begin
        q_next[8*lane +: 8] = gf_multiply(matrix, delta[8*lane +: 8]);
      end
    end

    assign q_term = q_held;

  end else if (Q_LANES == 16) begin : g_half_lanes

    logic         upper_pending;
    logic [127:0] lane_in;
    logic [127:0] lane_out;

    // A RAID 6 beat multiplies its lower half here and its upper half in the next cycle,
    // on the way to the accumulator write. The sequencer leaves that cycle free.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_pending <= 1'b0;
      end else begin
        upper_pending <= fine_emit & raid6;
      end
    end

    assign lane_in = upper_pending ? q_held[255:128] : delta[127:0];

    always_comb begin
      for (int lane = 0; lane < 16; lane++) begin
        lane_out[8*lane +: 8] = gf_multiply(matrix, lane_in[8*lane +: 8]);
      end
    end

    assign q_next = {delta[255:128], lane_out};
    assign q_term = {upper_pending ? lane_out : q_held[255:128], q_held[127:0]};

  end else begin : g_lanes_unsupported

    $error("Q_LANES must be 16 or 32");

  end

  // accumulator reads
  assign p_read = fine_read_p | (fine_emit & ~fine_first);
  assign q_read = fine_read_q | (fine_emit & ~fine_first & raid6);

  // delta stage register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_done <= 1'b0;
      delta_p_write <= 1'b0;
      delta_q_write <= 1'b0;
      delta_w_valid <= 1'b0;
      delta_read_p <= 1'b0;
      delta_read_q <= 1'b0;
    end else begin
      delta_done <= fine_valid & fine_desc_last;
      delta_p_write <= fine_load_p | fine_emit;
      delta_q_write <= fine_load_q | (fine_emit & raid6);
      delta_w_valid <= fine_emit | fine_read_p | fine_read_q;
      delta_read_p <= fine_read_p;
      delta_read_q <= fine_read_q;
    end
  end

  rce_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (fine_valid),
    .test_mode (test_mode),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    delta_keep <= fine_emit & ~fine_first;
    delta_beat <= fine_beat;
    delta_strb <= fine_emit ? fine_mask & ~{32{rmw_bad}} : ~{32{read_bad}};
    delta_wlast <= fine_wlast;
  end

  // A bad read-modify-write beat clears the terms at the register input, after the multiply,
  // to keep the flag lookup off the multiplier path.
  rce_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (fine_emit | fine_load_p),
    .test_mode (test_mode),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    delta_data <= fine_data;
    p_term <= delta & ~{256{rmw_bad}};
  end

  rce_clock_gate u_q_gate (
    .clk       (clk),
    .enable    (fine_load_q | (fine_emit & raid6)),
    .test_mode (test_mode),
    .gated_clk (q_clk)
  );

  always_ff @(posedge q_clk) begin
    q_held <= q_next & ~{256{rmw_bad}};
  end

endmodule
