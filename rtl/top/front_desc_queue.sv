module front_desc_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         test_mode,

  // descriptor port
  input  logic         desc_valid,
  output logic         desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // head toward the mapper
  output logic         head_valid,
  output logic [255:0] head_data,
  input  logic         head_pop,

  output logic         empty
);

  logic         ready_q;
  logic         accept;
  logic         input_valid_q;
  logic [129:0] input_fields_q;
  logic [5:0]   write_pointer_q;
  logic [5:0]   read_pointer_q;
  logic [6:0]   stored_q;
  logic [6:0]   stored_next;
  logic         read_pending_q;
  logic         head_valid_q;
  logic [129:0] head_fields_q;
  logic         head_clk;
  logic         sram_write;
  logic         sram_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] sram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // port
  assign desc_ready = ready_q & port_open;
  assign accept = desc_valid & desc_ready;

  // input register
  // The fields are taken in every cycle, and only an accepted descriptor is written on.
  // Reserved descriptor bits are neither stored nor passed on.
  always_ff @(posedge clk) begin
    input_fields_q <= {desc_data[167:128], desc_data[103:64], desc_data[63:32],
                       desc_data[21:16], desc_data[15:8], desc_data[3:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
    end else begin
      input_valid_q <= accept;
    end
  end

  // sram port
  // The input register is overwritten in the next cycle, so its write always wins the
  // port and a refill of the head waits for a cycle without an arrival.
  assign sram_write = input_valid_q;
  assign sram_read = ~input_valid_q & ~head_valid_q & ~read_pending_q & (stored_q != 7'd0);
  assign stored_next = stored_q + 7'(sram_write) - 7'(sram_read);

  rce_sram_64x256 u_sram (
    .clk   (clk),
    .ce    (sram_write | sram_read),
    .we    (sram_write),
    .addr  (sram_write ? write_pointer_q : read_pointer_q),
    .wdata ({126'd0, input_fields_q}),
    .rdata (sram_rdata)
  );

  // pointers and fill
  // The ready flop looks one arrival ahead, so the input register never finds the
  // sram full. It leaves reset at 1, because the port opens in the first cycle after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      read_pending_q <= 1'b0;
      ready_q <= 1'b1;
    end else begin
      write_pointer_q <= write_pointer_q + 6'(sram_write);
      read_pointer_q <= read_pointer_q + 6'(sram_read);
      stored_q <= stored_next;
      read_pending_q <= sram_read;
      ready_q <= accept ? (stored_next < 7'd63) : (stored_next < 7'd64);
    end
  end

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else if (read_pending_q) begin
      head_valid_q <= 1'b1;
    end else if (head_pop) begin
      head_valid_q <= 1'b0;
    end
  end

  rce_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (read_pending_q),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_fields_q <= sram_rdata[129:0];
  end

  assign head_valid = head_valid_q;
  assign head_data = {88'd0, head_fields_q[129:90], 24'd0, head_fields_q[89:50], head_fields_q[49:18],
                      10'd0, head_fields_q[17:12], head_fields_q[11:4], 4'd0, head_fields_q[3:0]};
  assign empty = ~input_valid_q & ~read_pending_q & ~head_valid_q & (stored_q == 7'd0);

endmodule
