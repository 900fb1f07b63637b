module engine_writer
  import rce_pkg::*;
  import engine_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         port_open,
  input  logic         test_mode,

  // AW of each burst, pushed at the launch of its first beat
  input  logic         burst_push,
  input  logic [1:0]   burst_channel,
  input  logic [34:0]  burst_beat,
  input  logic [3:0]   burst_len,
  output logic         burst_room,

  // channel write beats
  input  logic [3:0]   ch_wr_valid,
  input  logic [255:0] ch_wr_data [4],
  input  logic [31:0]  ch_wr_strb [4],
  input  logic [3:0]   ch_wr_last,

  output logic         write_pop,

  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready
);

  localparam int BUFFER_DEPTH = W_SKID_DEPTH - 1;
  localparam int READ_COPIES = 9;

  // AW queue, head and spare
  logic         aw_valid;
  logic [1:0]   aw_channel;
  logic [34:0]  aw_beat;
  logic [3:0]   aw_len;
  logic         aw_spare_valid;
  logic [1:0]   aw_spare_channel;
  logic [34:0]  aw_spare_beat;
  logic [3:0]   aw_spare_len;
  logic         aw_pop;
  logic         aw_free;
  logic         aw_load;
  logic         aw_spare_load;
  logic         aw_clk;
  logic         aw_spare_clk;

  // W mux register
  logic         merge_valid;
  logic [255:0] merge_data;
  logic [31:0]  merge_strb;
  logic         mux_last;
  logic         merge_last;
  logic [255:0] mux_data;
  logic [31:0]  mux_strb;

  // W skid head register and buffer
  logic         head_valid;
  logic [255:0] buffer_data [BUFFER_DEPTH];
  logic [31:0]  buffer_strb [BUFFER_DEPTH];
  logic         buffer_last [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] read_select [READ_COPIES];
  logic [READ_COPIES-1:0]  buffer_filled;
  logic [3:0]   buffer_count_next;
  logic [255:0] buffer_head_data;
  logic [31:0]  buffer_head_strb;
  logic         buffer_head_last;
  logic [3:0]   buffer_write;
  logic [3:0]   buffer_count;
  logic         head_free;
  logic         head_from_buffer;
  logic         head_from_merge;
  logic         buffer_push;
  logic         buffer_take;
  logic         head_load;
  logic         head_clk;

  assign burst_room = !aw_spare_valid;
  assign m_axi_awvalid = aw_valid && port_open;
  assign aw_pop = m_axi_awvalid && m_axi_awready;
  assign m_axi_awid = {2'd0, aw_channel};
  assign m_axi_awaddr = {aw_beat, 5'd0};
  assign m_axi_awlen = {4'd0, aw_len};

  assign aw_free = !aw_valid || aw_pop;
  assign aw_load = aw_free && (aw_spare_valid || burst_push);
  assign aw_spare_load = aw_valid && !aw_pop && burst_push;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      aw_spare_valid <= 1'b0;
    end else if (aw_free) begin
      aw_valid <= aw_spare_valid || burst_push;
      aw_spare_valid <= 1'b0;
    end else if (burst_push) begin
      aw_spare_valid <= 1'b1;
    end
  end

  // the gate stays open in reset so that the head clears
  rce_clock_gate u_aw_gate (
    .clk       (core_clk),
    .enable    (aw_load | !rst_n),
    .test_mode (test_mode),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (!rst_n) begin
      aw_channel <= 2'd0;
      aw_beat <= 35'd0;
      aw_len <= 4'd0;
    end else if (aw_spare_valid) begin
      aw_channel <= aw_spare_channel;
      aw_beat <= aw_spare_beat;
      aw_len <= aw_spare_len;
    end else begin
      aw_channel <= burst_channel;
      aw_beat <= burst_beat;
      aw_len <= burst_len;
    end
  end

  rce_clock_gate u_aw_spare_gate (
    .clk       (core_clk),
    .enable    (aw_spare_load),
    .test_mode (test_mode),
    .gated_clk (aw_spare_clk)
  );

  always_ff @(posedge aw_spare_clk) begin
    aw_spare_channel <= burst_channel;
    aw_spare_beat <= burst_beat;
    aw_spare_len <= burst_len;
  end

  // Registered 4:1 W mux. Only the channel of the slot has a beat, and a channel drives zeros
  // without one, so the mux is an OR with no select fanning out from the partition pins.
  always_comb begin
    mux_data = '0;
    mux_strb = '0;
    mux_last = 1'b0;
    for (int c = 0; c < 4; c++) begin
      mux_data = mux_data | ch_wr_data[c];
      mux_strb = mux_strb | ch_wr_strb[c];
      mux_last = mux_last | ch_wr_last[c];
    end
  end

  // the mux is all zeros without a valid beat, so the register needs no enable
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_last <= 1'b0;
    end else begin
      merge_valid <= ch_wr_valid != 4'h0;
      merge_last <= mux_last;
    end
  end

  always_ff @(posedge core_clk) begin
    merge_data <= mux_data;
    merge_strb <= mux_strb;
  end

  // W skid
  assign m_axi_wvalid = head_valid && port_open;
  assign write_pop = m_axi_wvalid && m_axi_wready;
  assign head_free = !head_valid || write_pop;
  assign head_from_buffer = head_free && buffer_count != 4'd0;
  assign head_from_merge = head_free && buffer_count == 4'd0 && merge_valid;

  // the buffer write does not wait for wready, so a beat behind a held head always enters the
  // buffer and, if the head empties in the same cycle, is also taken past it
  assign buffer_push = merge_valid && (head_valid || buffer_count != 4'd0);
  assign buffer_take = head_from_buffer || head_from_merge && buffer_push;

  assign head_load = head_from_buffer || head_from_merge;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      buffer_write <= 4'd0;
      buffer_count <= 4'd0;
    end else begin
      if (head_free) begin
        head_valid <= head_load;
      end
      if (buffer_push) begin
        buffer_write <= (buffer_write == 4'(BUFFER_DEPTH - 1)) ? 4'd0 : buffer_write + 4'd1;
      end
      buffer_count <= buffer_count_next;
    end
  end

  assign buffer_count_next = buffer_count + 4'(buffer_push) - 4'(buffer_take);

  // Read pointer, one-hot, and a buffer-not-empty flag, each in one copy for every 32-bit slice
  // of the head and one for the strobes and last. A single binary pointer drove the whole 289-bit
  // head mux and missed setup, and the choice between buffer and merge register no longer waits
  // for wready, which only opens the head's clock gate.
  always_ff @(posedge core_clk) begin
    for (int copy = 0; copy < READ_COPIES; copy++) begin
      if (!rst_n) begin
        read_select[copy] <= BUFFER_DEPTH'(1);
        buffer_filled[copy] <= 1'b0;
      end else begin
        if (buffer_take) begin
          read_select[copy] <= {read_select[copy][BUFFER_DEPTH-2:0], read_select[copy][BUFFER_DEPTH-1]};
        end
        buffer_filled[copy] <= buffer_count_next != 4'd0;
      end
    end
  end

  always_comb begin
    buffer_head_data = '0;
    buffer_head_strb = '0;
    buffer_head_last = 1'b0;
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      for (int slice = 0; slice < 8; slice++) begin
        buffer_head_data[slice*32 +: 32] |= buffer_data[e][slice*32 +: 32] & {32{read_select[slice][e]}};
      end
      buffer_head_strb |= buffer_strb[e] & {32{read_select[8][e]}};
      buffer_head_last |= buffer_last[e] & read_select[8][e];
    end
  end

  // W skid head, the gate stays open in reset so that the strobes clear
  rce_clock_gate u_head_gate (
    .clk       (core_clk),
    .enable    (head_load | !rst_n),
    .test_mode (test_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      m_axi_wstrb <= 32'd0;
      m_axi_wlast <= 1'b0;
    end else begin
      m_axi_wstrb <= buffer_filled[8] ? buffer_head_strb : merge_strb;
      m_axi_wlast <= buffer_filled[8] ? buffer_head_last : merge_last;
    end
    for (int slice = 0; slice < 8; slice++) begin
      m_axi_wdata[slice*32 +: 32] <= buffer_filled[slice] ? buffer_head_data[slice*32 +: 32]
                                                          : merge_data[slice*32 +: 32];
    end
  end

  // W skid buffer entries
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : gen_buffer
    logic [255:0] data_q;
    logic [31:0]  strb_q;
    logic         last_q;
    logic         entry_clk;

    rce_clock_gate u_entry_gate (
      .clk       (core_clk),
      .enable    (buffer_push && buffer_write == 4'(e)),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= merge_data;
      strb_q <= merge_strb;
      last_q <= merge_last;
    end

    assign buffer_data[e] = data_q;
    assign buffer_strb[e] = strb_q;
    assign buffer_last[e] = last_q;
  end

endmodule
