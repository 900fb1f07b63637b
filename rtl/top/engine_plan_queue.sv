module engine_plan_queue
  import rce_pkg::*;
  import engine_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // planner
  input  logic        write_valid,
  input  read_run_t   write_read,
  input  slot_run_t   write_slot,
  output logic        write_room,

  // read requests, ahead of the slots
  output logic        read_available,
  output logic        read_run,
  output logic [34:0] read_beat,
  output logic [7:0]  read_count,
  input  logic        read_take,

  // slot generator, never ahead of the read requests
  output logic        slot_available,
  output slot_run_t   slot_item,
  input  logic        slot_take
);

  read_run_t  read_entry [8];
  slot_run_t  slot_entry [8];
  read_run_t  read_head;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] slot_pointer;

  assign write_room = 4'(write_pointer - slot_pointer) != 4'd8;
  assign read_available = read_pointer != write_pointer;
  assign slot_available = slot_pointer != read_pointer;

  assign read_head = read_entry[read_pointer[2:0]];
  assign read_run = read_head.kind <= SLOT_DATA;
  assign read_beat = read_head.beat;
  assign read_count = read_head.count;
  assign slot_item = slot_entry[slot_pointer[2:0]];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      slot_pointer <= 4'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (read_take) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (slot_take) begin
        slot_pointer <= slot_pointer + 4'd1;
      end
    end
  end

  // entries
  for (genvar e = 0; e < 8; e++) begin : gen_entry
    read_run_t read_q;
    slot_run_t slot_q;
    logic      entry_clk;

    rce_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (write_valid && write_pointer[2:0] == 3'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      read_q <= write_read;
      slot_q <= write_slot;
    end

    assign read_entry[e] = read_q;
    assign slot_entry[e] = slot_q;
  end

endmodule
