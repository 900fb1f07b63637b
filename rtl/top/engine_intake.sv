module engine_intake
  import rce_pkg::*;
  import engine_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // jobs from the front
  input  logic       job_valid,
  output logic       job_ready,
  input  job_t       job,

  // channel commands
  output logic [3:0] ch_cmd_valid,
  input  logic [3:0] ch_cmd_ready,
  output logic [6:0] ch_cmd_data [4],

  // bound jobs to the planner
  output logic       plan_valid,
  input  logic       plan_take,
  output plan_job_t  plan_job,

  input  logic [3:0] channel_free,
  output logic [2:0] channel_seq [4]
);

  logic [3:0] idle;
  logic [1:0] next_channel;
  logic [1:0] pick;
  logic       found;
  logic       held;
  logic       accept;
  plan_job_t  bound;
  logic [4:0] rot_m1;
  logic       job_clk;

  // round robin among idle channels
  always_comb begin
    pick = next_channel;
    found = 1'b0;
    for (int step = 0; step < 4; step++) begin
      if (!found && idle[2'(next_channel + 2'(step))]) begin
        pick = 2'(next_channel + 2'(step));
        found = 1'b1;
      end
    end
  end

  assign job_ready = found && (!held || plan_take);
  assign accept = job_valid && job_ready;

  always_comb begin
    bound.channel = pick;
    bound.seq = job.seq;
    bound.volume = job.volume;
    bound.raid6 = job.raid6;
    bound.disks = job.disks;
    bound.data_strips = job.data_strips;
    bound.strip_log2 = job.strip_log2;
    bound.stride_log2 = job.stride_log2;
    bound.base_4k = job.base_4k;
    bound.length = job.length;
    bound.src_stripe = job.src_stripe;
    bound.src_index = job.src_index;
    bound.src_offset = job.src_offset;
    bound.src_parity_disk = job.src_parity_disk;
    bound.dst_stripe = job.dst_stripe;
    bound.dst_index = job.dst_index;
    bound.dst_offset = job.dst_offset;
    bound.dst_parity_disk = job.dst_parity_disk;
  end

  assign rot_m1 = job.src_offset[4:0] - job.dst_offset[4:0] - 5'd1;

  // bind and send the command
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      idle <= 4'hf;
      next_channel <= 2'd0;
      ch_cmd_valid <= 4'h0;
      for (int c = 0; c < 4; c++) begin
        ch_cmd_data[c] <= 7'd0;
        channel_seq[c] <= 3'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (accept && pick == 2'(c)) begin
          idle[c] <= 1'b0;
          ch_cmd_valid[c] <= 1'b1;
          ch_cmd_data[c] <= {job.crc_enable, job.raid6, rot_m1};
          channel_seq[c] <= job.seq;
        end else begin
          if (channel_free[c]) begin
            idle[c] <= 1'b1;
          end
          if (ch_cmd_ready[c]) begin
            ch_cmd_valid[c] <= 1'b0;
          end
        end
      end
      if (accept) begin
        next_channel <= pick + 2'd1;
      end
    end
  end

  // one bound job waits here until the planner takes it
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (accept) begin
      held <= 1'b1;
    end else if (plan_take) begin
      held <= 1'b0;
    end
  end

  rce_clock_gate u_job_gate (
    .clk       (core_clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    plan_job <= bound;
  end

  // a job starts only after its channel has taken the command
  assign plan_valid = held && !ch_cmd_valid[plan_job.channel];

endmodule
