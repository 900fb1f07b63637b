module channel_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // descriptor setup
  input  logic         start,
  input  logic         start_enable,

  // realigned beat
  input  logic         beat_emit,
  input  logic [255:0] beat_data,
  input  logic [31:0]  beat_mask,

  output logic [31:0]  crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82f6_3b78;

  function automatic logic [31:0] forward_byte(input logic [31:0] value);
    for (int k = 0; k < 8; k++) begin
      value = value[0] ? (value >> 1) ^ POLYNOMIAL : value >> 1;
    end
    return value;
  endfunction

  function automatic logic [31:0] backward_byte(input logic [31:0] value);
    for (int k = 0; k < 8; k++) begin
      value = value[31] ? {value[30:0] ^ POLYNOMIAL[30:0], 1'b1} : {value[30:0], 1'b0};
    end
    return value;
  endfunction

  // bit 8p + b of row i: bit i of the register that bit b of byte p leaves, entered from zero
  function automatic logic [8191:0] data_matrix();
    logic [8191:0] rows;
    logic [31:0]   column;
    for (int b = 0; b < 8; b++) begin
      column = forward_byte(32'(1) << b);
      for (int p = 31; p >= 0; p--) begin
        for (int i = 0; i < 32; i++) begin
          rows[256*i + 8*p + b] = column[i];
        end
        column = forward_byte(column);
      end
    end
    return rows;
  endfunction

  function automatic logic [1023:0] backward_matrix(input int bytes);
    logic [1023:0] rows;
    logic [31:0]   column;
    for (int j = 0; j < 32; j++) begin
      column = 32'(1) << j;
      for (int step = 0; step < bytes; step++) begin
        column = backward_byte(column);
      end
      for (int i = 0; i < 32; i++) begin
        rows[32*i + j] = column[i];
      end
    end
    return rows;
  endfunction

  // entry lo: the initial value advanced over bytes lo to 31
  function automatic logic [1023:0] start_table();
    logic [1023:0] table_value;
    logic [31:0]   value;
    value = 32'hffff_ffff;
    for (int lo = 31; lo >= 0; lo--) begin
      value = forward_byte(value);
      table_value[32*lo +: 32] = value;
    end
    return table_value;
  endfunction

  localparam logic [8191:0] DATA_ROWS = data_matrix();
  localparam logic [1023:0] BACK_EIGHT_ROWS = backward_matrix(8);
  localparam logic [1023:0] BACK_ONE_ROWS = backward_matrix(1);
  localparam logic [1023:0] START = start_table();

  logic              enable;
  logic              first_pending;
  logic [255:0]      masked;
  logic [31:0]       lead_edge;
  logic [31:0]       tail_edge;
  logic [31:0]       start_value;
  logic [4:0]        tail_gap;
  logic [127:0]      partial_next;
  logic              quarter_clk;
  logic              quarter_valid;
  logic              quarter_first;
  logic [4:0]        quarter_gap;
  logic [127:0]      partial;
  logic [31:0]       advanced;
  logic [31:0]       beat_state;
  logic [31:0]       back_eight;
  logic [31:0]       back_one;
  logic [31:0]       state_next;
  logic [4:0]        back_count;
  logic              state_clk;
  logic [31:0]       state;

  // descriptor setup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      first_pending <= 1'b0;
    end else begin
      if (start) begin
        enable <= start_enable;
      end
      first_pending <= start | (first_pending & ~beat_emit);
    end
  end

  // strobed bytes and mask edges
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      masked[8*b +: 8] = beat_data[8*b +: 8] & {8{beat_mask[b]}};
    end
  end

  assign lead_edge = beat_mask & ~{beat_mask[30:0], 1'b0};
  assign tail_edge = beat_mask & ~{1'b0, beat_mask[31:1]};

  always_comb begin
    start_value = 32'd0;
    tail_gap = 5'd0;
    for (int b = 0; b < 32; b++) begin
      start_value = start_value | (lead_edge[b] ? START[32*b +: 32] : 32'd0);
      tail_gap = tail_gap | (tail_edge[b] ? 5'(31 - b) : 5'd0);
    end
  end

  // stage 1, quarter partials of the data term
  // The first beat adds its start value to quarter 0, and the loop then drops the old register.
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    for (genvar i = 0; i < 32; i++) begin : g_bit
      if (q == 0) begin : g_start
        assign partial_next[i] = ^(masked[63:0] & DATA_ROWS[256*i +: 64])
                               ^ (start_value[i] & first_pending);
      end else begin : g_data
        assign partial_next[32*q + i] = ^(masked[64*q +: 64] & DATA_ROWS[256*i + 64*q +: 64]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= beat_emit & enable;
    end
  end

  rce_clock_gate u_quarter_gate (
    .clk       (clk),
    .enable    (beat_emit & enable),
    .test_mode (test_mode),
    .gated_clk (quarter_clk)
  );

  always_ff @(posedge quarter_clk) begin
    quarter_first <= first_pending;
    quarter_gap <= tail_gap;
    partial <= partial_next;
  end

  // stage 2, the register loop
  // A register entered as the first four bytes of a beat comes out advanced over the whole beat,
  // so the low 32 columns of the data matrix are the 32-byte step of the register.
  for (genvar i = 0; i < 32; i++) begin : g_state_bit
    assign advanced[i] = ^(state & DATA_ROWS[256*i +: 32]);
    assign back_eight[i] = ^(state & BACK_EIGHT_ROWS[32*i +: 32]);
    assign back_one[i] = ^(state & BACK_ONE_ROWS[32*i +: 32]);
  end

  assign beat_state = (advanced & ~{32{quarter_first}})
                    ^ partial[31:0] ^ partial[63:32] ^ partial[95:64] ^ partial[127:96];

  // step back over the zero bytes behind the last strobe
  always_comb begin
    if (quarter_valid) begin
      state_next = beat_state;
    end else if (back_count[4:3] != 2'd0) begin
      state_next = back_eight;
    end else begin
      state_next = back_one;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_count <= 5'd0;
    end else if (quarter_valid) begin
      back_count <= quarter_gap;
    end else if (back_count[4:3] != 2'd0) begin
      back_count <= back_count - 5'd8;
    end else if (back_count != 5'd0) begin
      back_count <= back_count - 5'd1;
    end
  end

  rce_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (quarter_valid | (back_count != 5'd0)),
    .test_mode (test_mode),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= state_next;
  end

  assign crc = ~state & {32{enable}};

endmodule
