module control_core (
  input  logic         core_clk,
  input  logic         rst_early_n,
  input  logic         rst_n,

  // volume table crossing
  input  logic         request,
  output logic         vol_req_valid,
  input  logic         vol_req_done,
  input  logic [255:0] vol_rsp_entry,
  output logic [255:0] read_entry,
  output logic         acknowledge,
  output logic         active,

  // status
  input  logic         core_idle,
  output logic         in_reset,
  output logic         idle,
  input  logic         cpl_event,
  input  logic         cpl_event_error,
  output logic [15:0]  completed_gray,
  output logic [15:0]  errors_gray,
  output logic         count_hold
);

  logic         request_synced;
  logic         request_seen_q;
  logic         request_rise;
  logic         valid_q;
  logic         valid_next;
  logic         acknowledge_q;
  logic         acknowledge_next;
  logic         active_q;
  logic         active_next;
  logic [255:0] read_entry_q;
  logic         in_reset_q;
  logic         idle_q;
  logic         count_reset;
  logic         count_reset_delayed_q;
  logic         count_hold_q;

  // request edge
  rce_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_synced)
  );

  assign request_rise = request_synced & !request_seen_q;

  // one operation per rising edge, acknowledge until the request falls
  assign valid_next = request_rise | (valid_q & !vol_req_done);
  assign acknowledge_next = (valid_q & vol_req_done) | (acknowledge_q & request_synced);

  // Active covers the whole exchange without a gap, from the first sight of the request until
  // the acknowledge falls, so the fab side can tell when a dropped request has run out.
  assign active_next = request_synced | valid_next | acknowledge_next;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      valid_q <= 1'b0;
      acknowledge_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      request_seen_q <= request_synced;
      valid_q <= valid_next;
      acknowledge_q <= acknowledge_next;
      active_q <= active_next;
    end
  end

  assign vol_req_valid = valid_q;
  assign acknowledge = acknowledge_q;
  assign active = active_q;

  // read-back entry, held until the next operation
  always_ff @(posedge core_clk) begin
    if (valid_q & vol_req_done) begin
      read_entry_q <= vol_rsp_entry;
    end
  end

  assign read_entry = read_entry_q;

  // status flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_reset_q <= 1'b1;
      idle_q <= 1'b0;
    end else begin
      in_reset_q <= 1'b0;
      idle_q <= core_idle;
    end
  end

  assign in_reset = in_reset_q;
  assign idle = idle_q;

  // completion counters
  control_gray_counter u_completed_counter (
    .clk(core_clk),
    .rst_n(rst_n),
    .increment(cpl_event),
    .gray(completed_gray)
  );

  control_gray_counter u_errors_counter (
    .clk(core_clk),
    .rst_n(rst_n),
    .increment(cpl_event & cpl_event_error),
    .gray(errors_gray)
  );

  // count hold flag
  // A reset clears several Gray bits at one edge. The flag rises at the edge before, the first
  // that samples rst_early_n low, and falls two edges after the counters' reset ends, so the fab
  // side, which samples it with the counts, keeps its last value around that edge.
  assign count_reset = !(rst_early_n & rst_n);

  always_ff @(posedge core_clk) begin
    count_reset_delayed_q <= count_reset;
    count_hold_q <= count_reset | count_reset_delayed_q;
  end

  assign count_hold = count_hold_q;

endmodule
