module front_mapper
  import rce_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // descriptor queue head
  input  logic         head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] head_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         head_pop,

  // completion order
  input  logic         seq_free,
  input  logic [2:0]   seq_next,
  input  logic         completion_room,
  output logic         error_valid,
  output logic [2:0]   error_seq,
  output logic [3:0]   error_status,

  // volume table
  output logic         lookup_valid,
  output logic [5:0]   lookup_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] lookup_entry,
  /* verilator lint_on UNUSEDSIGNAL */

  // job toward the engine, offered while the lock table has a range slot
  input  logic         range_room,
  output logic         job_valid,
  input  logic         job_ready,
  output job_t         job,
  output logic [31:0]  src_last_stripe,
  output logic [31:0]  dst_last_stripe,

  output logic         idle
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOOKUP,
    STATE_ENTRY,
    STATE_SETUP,
    STATE_DIVIDE,
    STATE_FINISH,
    STATE_OFFER
  } state_t;

  // division lanes
  localparam int SRC_FIRST = 0;
  localparam int DST_FIRST = 1;
  localparam int SRC_LAST = 2;
  localparam int DST_LAST = 3;

  state_t      state_q;
  logic [3:0]  step_q;

  // descriptor
  logic [2:0]  seq_q;
  logic [3:0]  opcode_q;
  logic [5:0]  volume_q;
  logic [31:0] length_q;
  logic [31:0] length_minus_one_q;
  logic        length_zero_q;
  logic [39:0] src_q;
  logic [39:0] dst_q;
  logic [40:0] src_last_q;
  logic [40:0] dst_last_q;
  logic        overlap_q;

  // volume entry
  logic        entry_valid_q;
  logic        raid6_q;
  logic        crc_enable_q;
  logic [4:0]  disks_q;
  logic [3:0]  strip_log2_q;
  logic [5:0]  stride_log2_q;
  logic        base_aligned_q;
  logic [27:0] base_4k_q;
  logic [31:0] stripes_q;
  logic        volume_ok_q;
  logic [4:0]  data_strips_q;

  // divisor multiples
  logic [5:0]  strips_times3_q;
  logic [5:0]  disks_times3_q;

  // dividers: the dividend shifts out at the top while the quotient shifts in
  logic [31:0] quotient_q [4];
  logic [3:0]  remainder_q [4];
  logic [1:0]  digit_q [2];
  logic [3:0]  stripe_mod_q [2];
  logic [11:0] src_offset_q;
  logic [11:0] dst_offset_q;
  logic [3:0]  parity_disk_q [2];

  logic [4:0]  data_strips;
  logic        descriptor_clk;
  logic        length_clk;
  logic        last_byte_clk;
  logic        entry_clk;
  logic        setup_clk;
  logic        divide_clk;
  logic        finish_clk;
  logic [1:0]  shift_select;
  logic [11:0] offset_mask;
  logic        last_step;
  logic [3:0]  status;
  logic [3:0]  error_status_q;
  logic        error_valid_q;
  logic [5:0]  step_result [4];
  logic [3:0]  residue_result [2];

  // one radix-4 step: {remainder, two new bits} against 1, 2 and 3 times the divisor
  function automatic logic [5:0] divide_step(
    input logic [3:0] remainder,
    input logic [1:0] bits,
    input logic [5:0] times1,
    input logic [5:0] times2,
    input logic [5:0] times3
  );
    logic [5:0] partial;
    partial = {remainder, bits};
    if (partial >= times3) begin
      return {2'd3, 4'(partial - times3)};
    end else if (partial >= times2) begin
      return {2'd2, 4'(partial - times2)};
    end else if (partial >= times1) begin
      return {2'd1, 4'(partial - times1)};
    end
    return {2'd0, partial[3:0]};
  endfunction

  // sequence
  assign head_pop = (state_q == STATE_IDLE) & head_valid & seq_free & completion_room;
  assign last_step = (step_q == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (head_pop) begin
            state_q <= STATE_LOOKUP;
          end
        end
        STATE_LOOKUP: begin
          state_q <= STATE_ENTRY;
        end
        STATE_ENTRY: begin
          state_q <= STATE_SETUP;
        end
        STATE_SETUP: begin
          state_q <= STATE_DIVIDE;
        end
        STATE_DIVIDE: begin
          if (last_step) begin
            state_q <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (status == STATUS_OK) begin
            state_q <= STATE_OFFER;
          end else begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_OFFER: begin
          if (job_valid && job_ready) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // descriptor capture
  rce_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (head_pop),
    .test_mode (test_mode),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    seq_q <= seq_next;
    opcode_q <= head_data[3:0];
    volume_q <= head_data[21:16];
    length_q <= head_data[63:32];
    length_zero_q <= (head_data[63:32] == 32'd0);
    src_q <= head_data[103:64];
    dst_q <= head_data[167:128];
  end

  // last bytes
  // The decrement has a cycle of its own: taken straight from the queue head it was a ripple
  // chain after the wire from the descriptor queue.
  rce_clock_gate u_length_gate (
    .clk       (clk),
    .enable    (state_q == STATE_LOOKUP),
    .test_mode (test_mode),
    .gated_clk (length_clk)
  );

  always_ff @(posedge length_clk) begin
    length_minus_one_q <= length_q - 32'd1;
  end

  rce_clock_gate u_last_byte_gate (
    .clk       (clk),
    .enable    (state_q == STATE_ENTRY),
    .test_mode (test_mode),
    .gated_clk (last_byte_clk)
  );

  always_ff @(posedge last_byte_clk) begin
    src_last_q <= {1'b0, src_q} + {9'd0, length_minus_one_q};
    dst_last_q <= {1'b0, dst_q} + {9'd0, length_minus_one_q};
  end

  assign lookup_valid = (state_q == STATE_LOOKUP);
  assign lookup_index = volume_q;

  // volume entry capture
  rce_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (state_q == STATE_ENTRY),
    .test_mode (test_mode),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_valid_q <= lookup_entry[0];
    raid6_q <= lookup_entry[1];
    disks_q <= lookup_entry[12:8];
    strip_log2_q <= lookup_entry[19:16];
    stride_log2_q <= lookup_entry[29:24];
    base_aligned_q <= (lookup_entry[51:40] == 12'd0);
    base_4k_q <= lookup_entry[79:52];
    stripes_q <= lookup_entry[127:96];
`ifdef RCE_FINAL
    crc_enable_q <= lookup_entry[2];
`else
    crc_enable_q <= 1'b0;
`endif
  end

  // field checks, overlap and divider setup
  assign data_strips = disks_q - 5'd1 - 5'(raid6_q);
  assign shift_select = strip_log2_q[1:0] - 2'd1;
  assign offset_mask = 12'hfff >> (2'd3 - shift_select);

  rce_clock_gate u_setup_gate (
    .clk       (clk),
    .enable    (state_q == STATE_SETUP),
    .test_mode (test_mode),
    .gated_clk (setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    volume_ok_q <= entry_valid_q
                 & (disks_q >= (raid6_q ? 5'd4 : 5'd3))
                 & (disks_q <= 5'd16)
                 & (strip_log2_q >= 4'd9)
                 & (strip_log2_q <= 4'd12)
                 & (stride_log2_q >= 6'd12)
                 & (stride_log2_q <= 6'd39)
                 & (stripes_q != 32'd0)
                 & base_aligned_q;
    overlap_q <= ({1'b0, src_q} <= dst_last_q) & ({1'b0, dst_q} <= src_last_q);
    data_strips_q <= data_strips;
    strips_times3_q <= {1'b0, data_strips} + {data_strips, 1'b0};
    disks_times3_q <= {1'b0, disks_q} + {disks_q, 1'b0};
    src_offset_q <= src_q[11:0] & offset_mask;
    dst_offset_q <= dst_q[11:0] & offset_mask;
  end

  // division steps
  // The stripe number's residue modulo n is built from the quotient digits as they
  // appear, one cycle behind, so no second division is needed for the parity disk.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      step_result[lane] = divide_step(remainder_q[lane], quotient_q[lane][31:30], {1'b0, data_strips_q},
                                      {data_strips_q, 1'b0}, strips_times3_q);
    end
    for (int lane = 0; lane < 2; lane++) begin
      residue_result[lane] = 4'(divide_step(stripe_mod_q[lane], digit_q[lane], {1'b0, disks_q},
                                            {disks_q, 1'b0}, disks_times3_q));
    end
  end

  // dividers, two quotient bits per cycle
  rce_clock_gate u_divide_gate (
    .clk       (clk),
    .enable    ((state_q == STATE_SETUP) | (state_q == STATE_DIVIDE)),
    .test_mode (test_mode),
    .gated_clk (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (state_q == STATE_SETUP) begin
      quotient_q[SRC_FIRST] <= {1'b0, src_q[39:9]} >> shift_select;
      quotient_q[DST_FIRST] <= {1'b0, dst_q[39:9]} >> shift_select;
      quotient_q[SRC_LAST] <= src_last_q[40:9] >> shift_select;
      quotient_q[DST_LAST] <= dst_last_q[40:9] >> shift_select;
      for (int lane = 0; lane < 4; lane++) begin
        remainder_q[lane] <= '0;
      end
      for (int lane = 0; lane < 2; lane++) begin
        digit_q[lane] <= '0;
        stripe_mod_q[lane] <= '0;
      end
      step_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        quotient_q[lane] <= {quotient_q[lane][29:0], step_result[lane][5:4]};
        remainder_q[lane] <= step_result[lane][3:0];
      end
      for (int lane = 0; lane < 2; lane++) begin
        digit_q[lane] <= step_result[lane][5:4];
        stripe_mod_q[lane] <= residue_result[lane];
      end
      step_q <= step_q + 4'd1;
    end
  end

  // parity disks: (n - 1) - (s mod n), with the last residue step
  rce_clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (state_q == STATE_FINISH),
    .test_mode (test_mode),
    .gated_clk (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      parity_disk_q[lane] <= disks_q[3:0] - 4'd1 - residue_result[lane];
    end
    error_status_q <= status;
  end

  // status
  always_comb begin
    if (opcode_q != OPCODE_COPY) begin
      status = STATUS_BAD_OPCODE;
    end else if (!volume_ok_q) begin
      status = STATUS_BAD_VOLUME;
    end else if (length_zero_q
                 || (quotient_q[SRC_LAST] >= stripes_q)
                 || (quotient_q[DST_LAST] >= stripes_q)) begin
      status = STATUS_RANGE;
    end else if (overlap_q) begin
      status = STATUS_OVERLAP;
    end else begin
      status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
    end else begin
      error_valid_q <= (state_q == STATE_FINISH) & (status != STATUS_OK);
    end
  end

  assign error_valid = error_valid_q;
  assign error_seq = seq_q;
  assign error_status = error_status_q;

  // job
  assign job_valid = (state_q == STATE_OFFER) & range_room;
  assign job.seq = seq_q;
  assign job.volume = volume_q;
  assign job.raid6 = raid6_q;
  assign job.disks = disks_q;
  assign job.data_strips = data_strips_q;
  assign job.strip_log2 = strip_log2_q;
  assign job.stride_log2 = stride_log2_q;
  assign job.base_4k = base_4k_q;
  assign job.crc_enable = crc_enable_q;
  assign job.length = length_q;
  assign job.src_stripe = quotient_q[SRC_FIRST];
  assign job.src_index = remainder_q[SRC_FIRST];
  assign job.src_offset = src_offset_q;
  assign job.src_parity_disk = parity_disk_q[SRC_FIRST];
  assign job.dst_stripe = quotient_q[DST_FIRST];
  assign job.dst_index = remainder_q[DST_FIRST];
  assign job.dst_offset = dst_offset_q;
  assign job.dst_parity_disk = parity_disk_q[DST_FIRST];
  assign src_last_stripe = quotient_q[SRC_LAST];
  assign dst_last_stripe = quotient_q[DST_LAST];

  assign idle = (state_q == STATE_IDLE);

endmodule
