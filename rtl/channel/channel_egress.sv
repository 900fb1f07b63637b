module channel_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // slot in the delta stage
  input  logic         delta_w_valid,
  input  logic         delta_read_p,
  input  logic         delta_read_q,
  input  logic [255:0] delta_data,
  input  logic [31:0]  delta_strb,
  input  logic         delta_wlast,

  // accumulator read data
  input  logic [255:0] p_data,
  input  logic [255:0] q_data,

  output logic         wr_valid,
  output logic [255:0] wr_data,
  output logic [31:0]  wr_strb,
  output logic         wr_last
);

  logic         beat_clk;
  logic         beat_load;
  logic         beat_keep;
  logic [255:0] beat_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= delta_w_valid;
    end
  end

  // written-through data or parity readout
  always_comb begin
    if (delta_read_p) begin
      beat_data = p_data;
    end else if (delta_read_q) begin
      beat_data = q_data;
    end else begin
      beat_data = delta_data;
    end
  end

  // The W bus is all zeros in a cycle without a beat, so the top merges the four channels with
  // an OR and no select. The register also loads in the cycle after a beat, and in reset.
  assign beat_load = delta_w_valid | wr_valid | !rst_n;
  assign beat_keep = rst_n & delta_w_valid;

  rce_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    wr_data <= beat_data & {256{beat_keep}};
    wr_strb <= delta_strb & {32{beat_keep}};
    wr_last <= delta_wlast & beat_keep;
  end

endmodule
