module front_completion_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic        test_mode,

  // completions in order
  input  logic        push_valid,
  input  logic [63:0] push_data,

  // completion port
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [63:0] cpl_data,

  output logic        room
);

  logic [6:0]  write_pointer_q;
  logic [6:0]  read_pointer_q;
  logic [7:0]  stored_q;
  logic [7:0]  stored_next;
  logic        read_pending_q;
  logic        port_valid_q;
  logic [63:0] head_data_q;
  logic        head_clk;
  logic        sram_write;
  logic        sram_read;
  logic        pop;
  logic        room_q;
  logic [63:0] sram_rdata;

  // port
  assign cpl_valid = port_valid_q & port_open;
  assign cpl_data = head_data_q;
  assign pop = cpl_valid & cpl_ready;

  // sram port, a push has priority over a refill of the head
  assign sram_write = push_valid;
  assign sram_read = ~push_valid & ~port_valid_q & ~read_pending_q & (stored_q != 8'd0);
  assign stored_next = stored_q + 8'(sram_write) - 8'(sram_read);

  rce_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (sram_write | sram_read),
    .we    (sram_write),
    .addr  (sram_write ? write_pointer_q : read_pointer_q),
    .wdata (push_data),
    .rdata (sram_rdata)
  );

  // pointers and fill
  // New descriptors are held back at 112 entries, so the at most 8 outstanding ones
  // and the push register always find room in the 128 entries.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      stored_q <= '0;
      read_pending_q <= 1'b0;
      room_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 7'(sram_write);
      read_pointer_q <= read_pointer_q + 7'(sram_read);
      stored_q <= stored_next;
      read_pending_q <= sram_read;
      room_q <= (stored_next < 8'd112);
    end
  end

  // head register
  // The head's valid flop is placed beside the cpl_ pins, 250 um from the SRAM, so that cpl_ready
  // meets only local logic.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
    end else if (read_pending_q) begin
      port_valid_q <= 1'b1;
    end else if (pop) begin
      port_valid_q <= 1'b0;
    end
  end

  rce_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (read_pending_q | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_data_q <= '0;
    end else begin
      head_data_q <= sram_rdata;
    end
  end

  assign room = room_q;

endmodule
