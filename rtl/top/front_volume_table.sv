module front_volume_table (
  input  logic         clk,
  input  logic         rst_n,

  // requests from the control registers
  input  logic         vol_req_valid,
  input  logic         vol_req_write,
  input  logic [5:0]   vol_req_index,
  input  logic [255:0] vol_req_entry,
  output logic         vol_req_done,

  // lookups from the mapper
  input  logic         lookup_valid,
  input  logic [5:0]   lookup_index,

  // entry read in the previous cycle, valid flop in bit 0
  output logic [255:0] read_entry
);

  logic [63:0]  entry_valid_q;
  logic         done_q;
  logic         control_access;
  logic [5:0]   sram_index;
  logic         read_valid_bit_q;
  // bit 0 comes from the valid flops
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // arbitration
  // A lookup always takes the port, so the mapper sees its entry in the next cycle.
  // The control request is a level held until done, so it must not start again in
  // the cycle of its own done pulse.
  assign control_access = vol_req_valid & ~lookup_valid & ~done_q;
  assign sram_index = lookup_valid ? lookup_index : vol_req_index;

  rce_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (lookup_valid | control_access),
    .we    (control_access & vol_req_write),
    .addr  (sram_index),
    .wdata (vol_req_entry),
    .rdata (sram_rdata)
  );

  // valid flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else if (control_access & vol_req_write) begin
      entry_valid_q[vol_req_index] <= vol_req_entry[0];
    end
  end

  always_ff @(posedge clk) begin
    read_valid_bit_q <= entry_valid_q[sram_index];
  end

  // done pulse
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= control_access;
    end
  end

  assign vol_req_done = done_q;
  assign read_entry = {sram_rdata[255:1], read_valid_bit_q};

endmodule
