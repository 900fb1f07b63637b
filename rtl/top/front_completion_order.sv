module front_completion_order
  import rce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // seq allocation in arrival order
  input  logic        alloc,
  input  logic [7:0]  alloc_tag,
  output logic [2:0]  alloc_seq,
  output logic        alloc_free,

  // descriptors ended by the mapper's checks
  input  logic        error_valid,
  input  logic [2:0]  error_seq,
  input  logic [3:0]  error_status,

  // descriptors ended by the engine
  input  logic        done_valid,
  input  logic [2:0]  done_seq,
  input  logic [3:0]  done_status,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] done_crc,
  /* verilator lint_on UNUSEDSIGNAL */

  // toward the completion queue
  output logic        push_valid,
  output logic [63:0] push_data,

  // state
  input  logic        queue_empty,
  input  logic        mapper_idle,
  output logic [2:0]  oldest_seq,
  output logic        core_idle,
  output logic        cpl_event,
  output logic        cpl_event_error
);

  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [3:0]  outstanding_q;
  logic [7:0]  ended_q;
  logic [7:0]  tag_q [8];
  logic [3:0]  status_q [8];
  logic [31:0] push_crc;
  logic        retire;
  logic        push_valid_q;
  logic        push_error_q;
  logic [63:0] push_data_q;
  logic        core_idle_q;

  // allocation
  assign alloc_seq = tail_q;
  assign alloc_free = ~outstanding_q[3];
  assign retire = ended_q[head_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
      tail_q <= '0;
      outstanding_q <= '0;
    end else begin
      head_q <= head_q + 3'(retire);
      tail_q <= tail_q + 3'(alloc);
      outstanding_q <= outstanding_q + 4'(alloc) - 4'(retire);
    end
  end

  // per seq results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ended_q <= '0;
    end else begin
      if (retire) begin
        ended_q[head_q] <= 1'b0;
      end
      if (error_valid) begin
        ended_q[error_seq] <= 1'b1;
      end
      if (done_valid) begin
        ended_q[done_seq] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      tag_q[tail_q] <= alloc_tag;
    end
    if (error_valid) begin
      status_q[error_seq] <= error_status;
    end
    if (done_valid) begin
      status_q[done_seq] <= done_status;
    end
  end

  // reserved word: the source data's CRC in the final revision, else 0
`ifdef RCE_FINAL
  logic [31:0] crc_q [8];

  always_ff @(posedge clk) begin
    if (error_valid) begin
      crc_q[error_seq] <= '0;
    end
    if (done_valid) begin
      crc_q[done_seq] <= done_crc;
    end
  end

  assign push_crc = crc_q[head_q];
`else
  assign push_crc = '0;
`endif

  // retire the oldest in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid_q <= 1'b0;
      push_error_q <= 1'b0;
    end else begin
      push_valid_q <= retire;
      push_error_q <= retire & (status_q[head_q] != STATUS_OK);
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      push_data_q <= {push_crc, 20'd0, status_q[head_q], tag_q[head_q]};
    end
  end

  // idle when nothing is queued, mapped or outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_idle_q <= 1'b0;
    end else begin
      core_idle_q <= queue_empty & mapper_idle & (outstanding_q == 4'd0);
    end
  end

  assign push_valid = push_valid_q;
  assign push_data = push_data_q;
  assign oldest_seq = head_q;
  assign core_idle = core_idle_q;
  assign cpl_event = push_valid_q;
  assign cpl_event_error = push_error_q;

endmodule
