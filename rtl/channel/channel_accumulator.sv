module channel_accumulator (
  input  logic         clk,

  // read address and bad-beat flag, from realign stage 2
  input  logic [6:0]   slot_beat,
  input  logic         read_valid,
  input  logic         load_valid,
  input  logic         first_valid,
  input  logic         load_error,
  output logic         flag_bad,
  output logic [255:0] read_data,

  // write, from the delta stage
  input  logic         write_valid,
  input  logic [6:0]   write_beat,
  input  logic         write_keep,
  input  logic [255:0] write_term
);

  logic         read_even;
  logic         read_odd;
  logic         write_even;
  logic         write_odd;
  logic         data_from_odd;
  logic [255:0] even_data;
  logic [255:0] odd_data;
  logic [255:0] write_data;
  logic [127:0] bad;

  // banks by beat bit 0
  assign read_even = read_valid & ~slot_beat[0];
  assign read_odd = read_valid & slot_beat[0];
  assign write_even = write_valid & ~write_beat[0];
  assign write_odd = write_valid & write_beat[0];

  rce_sram_64x256 u_even (
    .clk   (clk),
    .ce    (read_even | write_even),
    .we    (write_even),
    .addr  (write_even ? write_beat[6:1] : slot_beat[6:1]),
    .wdata (write_data),
    .rdata (even_data)
  );

  rce_sram_64x256 u_odd (
    .clk   (clk),
    .ce    (read_odd | write_odd),
    .we    (write_odd),
    .addr  (write_odd ? write_beat[6:1] : slot_beat[6:1]),
    .wdata (write_data),
    .rdata (odd_data)
  );

  always_ff @(posedge clk) begin
    if (read_valid) begin
      data_from_odd <= slot_beat[0];
    end
  end

  assign read_data = data_from_odd ? odd_data : even_data;

  // xor into the old value
  assign write_data = (read_data & {256{write_keep}}) ^ write_term;

  // bad-beat flags
  always_ff @(posedge clk) begin
    if (load_valid) begin
      bad[slot_beat] <= load_error;
    end else if (first_valid) begin
      bad[slot_beat] <= 1'b0;
    end
  end

  assign flag_bad = bad[slot_beat];

endmodule
