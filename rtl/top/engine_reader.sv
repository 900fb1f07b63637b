module engine_reader
  import rce_pkg::*;
  import engine_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        port_open,

  // plan queue
  input  logic        read_available,
  input  logic        read_run,
  input  logic [34:0] read_beat,
  input  logic [7:0]  read_count,
  output logic        read_take,

  // a read beat left the R skid
  input  logic        read_pop,
  output logic        read_warm,

  output logic [3:0]  m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0]  m_axi_arlen,
  output logic        m_axi_arvalid,
  input  logic        m_axi_arready
);

  logic        run_valid;
  logic [34:0] run_beat;
  logic [7:0]  run_left;
  logic [4:0]  to_boundary;
  logic [7:0]  burst_beats;
  logic [8:0]  outstanding;
  logic        ahead_room;
  logic        request_valid;
  logic        request_free;
  logic        issue;
  logic [6:0]  warm_count;

  // burst up to the next 512-byte boundary
  assign to_boundary = 5'd16 - 5'(run_beat[3:0]);
  assign burst_beats = (run_left < 8'(to_boundary)) ? run_left : 8'(to_boundary);

  assign ahead_room = outstanding <= 9'(READ_AHEAD_BEATS - 16);
  // A burst is issued only into an empty AR register, so that m_axi_arready, which arrives late,
  // drives no more than that register. Bursts then leave at most every second cycle, and one
  // carries up to 16 beats, so the read data still sets the pace.
  assign request_free = !request_valid;
  assign issue = run_valid && request_free && ahead_room;

  // items without reads are passed over
  assign read_take = read_available && !run_valid;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      request_valid <= 1'b0;
      outstanding <= 9'd0;
    end else begin
      if (read_take) begin
        run_valid <= read_run;
      end else if (issue && run_left == burst_beats) begin
        run_valid <= 1'b0;
      end
      if (issue) begin
        request_valid <= 1'b1;
      end else if (m_axi_arready && port_open) begin
        request_valid <= 1'b0;
      end
      if (issue) begin
        outstanding <= outstanding + 9'(burst_beats) - 9'(read_pop);
      end else begin
        outstanding <= outstanding - 9'(read_pop);
      end
    end
  end

  // after an idle read port, hold the first slots until the DRAM latency has passed
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      warm_count <= 7'd0;
    end else if (outstanding == 9'd0) begin
      warm_count <= 7'd0;
    end else if (!read_warm) begin
      warm_count <= warm_count + 7'd1;
    end
  end

  assign read_warm = warm_count == 7'(READ_WARM_CYCLES);

  always_ff @(posedge core_clk) begin
    if (read_take) begin
      run_beat <= read_beat;
      run_left <= read_count;
    end else if (issue) begin
      // a burst that does not end the run ends at a 512-byte boundary
      run_beat <= {run_beat[34:4] + 31'd1, 4'd0};
      run_left <= run_left - burst_beats;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      m_axi_araddr <= 40'd0;
      m_axi_arlen <= 8'd0;
    end else if (issue) begin
      m_axi_araddr <= {run_beat, 5'd0};
      m_axi_arlen <= burst_beats - 8'd1;
    end
  end

  assign m_axi_arid = 4'd0;
  assign m_axi_arvalid = request_valid && port_open;

endmodule
