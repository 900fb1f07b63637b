module control_gray_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [15:0] gray
);

  logic [15:0] count_q;
  logic [15:0] count_next;
  logic [15:0] gray_q;

  assign count_next = count_q + 16'd1;

  // gray copy is the only register that crosses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      gray_q <= '0;
    end else if (increment) begin
      count_q <= count_next;
      gray_q <= count_next ^ (count_next >> 1);
    end
  end

  assign gray = gray_q;

endmodule
