module channel_control (
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        rst_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [5:0]  cmd_data,

  output logic [31:0] carry_select,
  output logic [1:0]  coarse_shift,
  output logic [2:0]  fine_shift,
  output logic        raid6,

  input  logic        slot_valid,
  input  logic        slot_err,
  input  logic        slot_done,
`ifdef RCE_FINAL
  input  logic [31:0] source_crc,
`endif

  output logic        sts_valid,
  output logic        sts_err,
  output logic [31:0] sts_crc
);

  logic       accept;
  logic       holding;
  logic       holding_next;
  logic [4:0] shift;

  // second reset stage
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  // descriptor handshake
  assign accept = cmd_valid & cmd_ready;
  assign holding_next = accept | (holding & ~slot_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      holding <= holding_next;
      cmd_ready <= ~holding_next;
    end
  end

  // realign settings
  assign shift = cmd_data[4:0] + 5'd1;

  always_ff @(posedge clk) begin
    if (accept) begin
      raid6 <= cmd_data[5];
      coarse_shift <= shift[4:3];
      fine_shift <= shift[2:0];
      for (int k = 0; k < 32; k++) begin
        carry_select[k] <= 5'(k) > cmd_data[4:0];
      end
    end
  end

  // descriptor status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_err <= 1'b0;
    end else begin
      sts_valid <= slot_done;
      if (accept) begin
        sts_err <= 1'b0;
      end else if (slot_valid & slot_err) begin
        sts_err <= 1'b1;
      end
    end
  end

`ifdef RCE_FINAL
  assign sts_crc = source_crc;
`else
  assign sts_crc = '0;
`endif

endmodule
