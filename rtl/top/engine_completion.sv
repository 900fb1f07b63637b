module engine_completion
  import rce_pkg::*;
  import engine_pkg::*;
(
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          port_open,
  input  logic          test_mode,

  // AXI B
  input  logic [3:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,

  // step records, pushed with the last W beat's slot of each step
  input  logic          record_push,
  input  logic [1:0]    record_channel,
  input  lock_handle_t  record_handle,
  input  logic [7:0]    record_bursts,
  input  logic          record_desc_last,
  output logic [3:0]    record_room,

  output logic          release_dst_valid,
  output lock_handle_t  release_dst_handle,

  // channel status
  input  logic [3:0]    ch_sts_valid,
  input  logic [3:0]    ch_sts_err,
  input  logic [31:0]   ch_sts_crc [4],

  input  logic [2:0]    channel_seq [4],
  input  logic [3:0]    protocol_error,

  output logic          done_valid,
  output logic [2:0]    done_seq,
  output logic [3:0]    done_status,
  output logic [31:0]   done_crc,
  output logic [3:0]    channel_free
);

  lock_handle_t record_handle_q [4][4];
  logic [7:0]   record_bursts_q [4][4];
  logic [3:0]   record_last_q [4];
  logic [1:0]   record_head [4];
  logic [1:0]   record_tail [4];
  logic [2:0]   record_count [4];
  logic [7:0]   b_count [4];
  logic [3:0]   b_in;
  logic [3:0]   step_complete;
  logic [3:0]   step_done;
  logic [3:0]   release_pick;
  logic [3:0]   b_done;
  logic [3:0]   sts_seen;
  logic [3:0]   read_error;
  logic [3:0]   write_error;
  logic [31:0]  crc [4];
  logic [3:0]   done_ready;
  logic [3:0]   done_pick;
  logic         b_valid;
  logic [3:0]   b_id;
  logic         b_error;

  // B is always ready, so the response is registered at the port before it is counted
  assign m_axi_bready = port_open;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_id <= 4'd0;
      b_error <= 1'b0;
    end else begin
      b_valid <= m_axi_bvalid && m_axi_bready;
      b_id <= m_axi_bid;
      b_error <= m_axi_bresp == 2'b10 || m_axi_bresp == 2'b11;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      b_in[c] = b_valid && b_id == 4'(c);
      record_room[c] = record_count[c] != 3'd4;
      step_complete[c] = record_count[c] != 3'd0 && b_count[c] >= record_bursts_q[c][record_head[c]];
      done_ready[c] = b_done[c] && sts_seen[c];
    end
  end

  // one release and one done per cycle, lowest channel first
  always_comb begin
    release_pick = 4'h0;
    done_pick = 4'h0;
    for (int c = 3; c >= 0; c--) begin
      if (step_done[c]) begin
        release_pick = 4'h0;
        release_pick[c] = 1'b1;
      end
      if (done_ready[c]) begin
        done_pick = 4'h0;
        done_pick[c] = 1'b1;
      end
    end
  end

  // step records and B counts, a step found complete is released from the next cycle on
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      step_done <= 4'h0;
      for (int c = 0; c < 4; c++) begin
        record_head[c] <= 2'd0;
        record_tail[c] <= 2'd0;
        record_count[c] <= 3'd0;
        b_count[c] <= 8'd0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (release_pick[c]) begin
          step_done[c] <= 1'b0;
        end else if (!step_done[c]) begin
          step_done[c] <= step_complete[c];
        end
        if (record_push && record_channel == 2'(c)) begin
          record_tail[c] <= record_tail[c] + 2'd1;
        end
        if (release_pick[c]) begin
          record_head[c] <= record_head[c] + 2'd1;
        end
        record_count[c] <= record_count[c] + 3'(record_push && record_channel == 2'(c)) - 3'(release_pick[c]);
        b_count[c] <= b_count[c] + 8'(b_in[c]) - (release_pick[c] ? record_bursts_q[c][record_head[c]] : 8'd0);
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_channel
    for (genvar r = 0; r < 4; r++) begin : gen_record
      lock_handle_t handle_q;
      logic [7:0]   bursts_q;
      logic         last_q;
      logic         record_clk;

      rce_clock_gate u_record_gate (
        .clk       (core_clk),
        .enable    (record_push && record_channel == 2'(c) && record_tail[c] == 2'(r)),
        .test_mode (test_mode),
        .gated_clk (record_clk)
      );

      always_ff @(posedge record_clk) begin
        handle_q <= record_handle;
        bursts_q <= record_bursts;
        last_q <= record_desc_last;
      end

      assign record_handle_q[c][r] = handle_q;
      assign record_bursts_q[c][r] = bursts_q;
      assign record_last_q[c][r] = last_q;
    end
  end

  // release, status and done
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      release_dst_valid <= 1'b0;
      release_dst_handle <= '0;
      b_done <= 4'h0;
      sts_seen <= 4'h0;
      read_error <= 4'h0;
      write_error <= 4'h0;
      done_valid <= 1'b0;
      done_seq <= 3'd0;
      done_status <= STATUS_OK;
      done_crc <= 32'd0;
      channel_free <= 4'h0;
      for (int c = 0; c < 4; c++) begin
        crc[c] <= 32'd0;
      end
    end else begin
      release_dst_valid <= release_pick != 4'h0;
      done_valid <= done_pick != 4'h0;
      channel_free <= done_pick;
      for (int c = 0; c < 4; c++) begin
        if (release_pick[c]) begin
          release_dst_handle <= record_handle_q[c][record_head[c]];
        end
        if (done_pick[c]) begin
          done_seq <= channel_seq[c];
          done_crc <= crc[c];
          if (protocol_error[c]) begin
            done_status <= STATUS_PROTOCOL;
          end else if (write_error[c]) begin
            done_status <= STATUS_WRITE_ERROR;
          end else if (read_error[c]) begin
            done_status <= STATUS_READ_ERROR;
          end else begin
            done_status <= STATUS_OK;
          end
          b_done[c] <= 1'b0;
          sts_seen[c] <= 1'b0;
          write_error[c] <= 1'b0;
          read_error[c] <= 1'b0;
        end else begin
          if (release_pick[c] && record_last_q[c][record_head[c]]) begin
            b_done[c] <= 1'b1;
          end
          if (ch_sts_valid[c]) begin
            sts_seen[c] <= 1'b1;
            read_error[c] <= ch_sts_err[c];
            crc[c] <= ch_sts_crc[c];
          end
          if (b_in[c] && b_error) begin
            write_error[c] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
