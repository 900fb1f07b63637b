module channel_stripe_cache (
  input  logic         clk,

  // access from realign stage 1
  input  logic         access_write,
  input  logic         access_read,
  input  logic [6:0]   access_beat,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  // bad-beat flags, from realign stage 2
  input  logic         flag_write,
  input  logic [6:0]   flag_beat,
  input  logic         flag_error,
  output logic         flag_bad
);

  logic         access;
  logic         data_from_odd;
  logic [255:0] even_data;
  logic [255:0] odd_data;
  logic [127:0] bad;

  // banks by beat bit 0
  assign access = access_write | access_read;

  rce_sram_64x256 u_even (
    .clk   (clk),
    .ce    (access & ~access_beat[0]),
    .we    (access_write),
    .addr  (access_beat[6:1]),
    .wdata (write_data),
    .rdata (even_data)
  );

  rce_sram_64x256 u_odd (
    .clk   (clk),
    .ce    (access & access_beat[0]),
    .we    (access_write),
    .addr  (access_beat[6:1]),
    .wdata (write_data),
    .rdata (odd_data)
  );

  always_ff @(posedge clk) begin
    if (access_read) begin
      data_from_odd <= access_beat[0];
    end
  end

  assign read_data = data_from_odd ? odd_data : even_data;

  // bad-beat flags
  always_ff @(posedge clk) begin
    if (flag_write) begin
      bad[flag_beat] <= flag_error;
    end
  end

  assign flag_bad = bad[flag_beat];

endmodule
