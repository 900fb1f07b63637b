`timescale 1ns/1ps

module rce_descriptor_port
  import rce_ref_model::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         checks_on,
  input  logic [63:0]  cycle,
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [255:0] desc_data,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [63:0]  cpl_data
);

  // descriptors waiting to be offered; the test clears hold to let them go
  descriptor_t waiting [$];
  bit [255:0]  waiting_data [$];
  bit          hold = 1;
  int unsigned gap_percent = 0;
  int unsigned stall_percent = 0;

  completion_t outstanding [$];

  // CRC words that a test knows by value, by tag, and the word of every completion taken
  bit [31:0]   known_crc [bit [7:0]];
  bit [31:0]   received_crc [bit [7:0]];
  int unsigned crc_words;
  int unsigned known_words;
  bit          killed [256];
  int unsigned accepted;
  int unsigned completed;
  int unsigned completed_errors;

  logic        cpl_waiting;
  longint unsigned random_state = 64'h6a09_e667_f3bc_c909;
  logic [63:0] cpl_held;
  int unsigned since_release;
  bit          completion_seen;

  initial begin
    desc_valid = 0;
    desc_data = 0;
    cpl_ready = 0;
    accepted = 0;
    completed = 0;
    completed_errors = 0;
    crc_words = 0;
    known_words = 0;
    cpl_waiting = 0;
    cpl_held = 0;
    since_release = 0;
    completion_seen = 0;
    foreach (killed[tag]) begin
      killed[tag] = 0;
    end
  end

  function automatic void push(descriptor_t descriptor, bit [255:0] data);
    waiting.push_back(descriptor);
    waiting_data.push_back(data);
  endfunction

  function automatic bit idle();
    return waiting.size() == 0 && !desc_valid && outstanding.size() == 0;
  endfunction

  // a core reset ends every accepted descriptor without completion
  function automatic void kill();
    foreach (outstanding[index]) begin
      killed[outstanding[index].tag] = 1;
      known_crc.delete(outstanding[index].tag);
    end
    foreach (waiting[index]) begin
      known_crc.delete(waiting[index].tag);
    end
    outstanding.delete();
    waiting.delete();
    waiting_data.delete();
    accepted = 0;
    completed = 0;
    completed_errors = 0;
  endfunction

  always @(posedge core_clk) begin

    // descriptor accepted: the model executes it in arrival order
    if (desc_valid && desc_ready && core_rst_n) begin
      descriptor_t descriptor;
      completion_t completion;
      descriptor = waiting.pop_front();
      void'(waiting_data.pop_front());
      completion = execute(descriptor);
      outstanding.push_back(completion);
      history.push_back('{descriptor: descriptor, volume: volumes[descriptor.volume], status: completion.status,
                          accepted: cycle, completed: 0, done: 0});
      accepted++;
      killed[descriptor.tag] = 0;
    end
    if (!desc_valid || desc_ready) begin
      if (!hold && waiting.size() > 0 && !chance(random_state, gap_percent)) begin
        desc_valid <= 1;
        desc_data <= waiting_data[0];
      end else begin
        desc_valid <= 0;
      end
    end

    // completions, in arrival order
    if (checks_on && core_rst_n) begin
      if (cpl_waiting && (!cpl_valid || cpl_data != cpl_held)) begin
        error("completion: cpl_valid or cpl_data changed before cpl_ready");
      end
      cpl_waiting <= cpl_valid && !cpl_ready;
      cpl_held <= cpl_data;
      if (cpl_valid && cpl_ready) begin
        if (killed[cpl_data[7:0]]) begin
          error($sformatf("completion: tag %0d belongs to a descriptor ended by the core reset", cpl_data[7:0]));
        end else if (outstanding.size() == 0) begin
          error($sformatf("completion: 0x%016h with no descriptor outstanding", cpl_data));
        end else begin
          completion_t completion;
          completion = outstanding.pop_front();
          if (cpl_data[7:0] != completion.tag || cpl_data[11:8] != completion.status || cpl_data[31:12] != 0) begin
            error($sformatf("completion: 0x%016h, expected tag %0d status %0d reserved word %08h",
                            cpl_data, completion.tag, completion.status, completion.crc));
          end else if (cpl_data[63:32] != completion.crc) begin
            error($sformatf("completion: tag %0d status %0d has CRC word %08h, the model gives %08h",
                            completion.tag, completion.status, cpl_data[63:32], completion.crc));
          end else if (completion.crc != 0) begin
            crc_words++;
          end
          if (known_crc.exists(cpl_data[7:0])) begin
            if (cpl_data[63:32] != known_crc[cpl_data[7:0]]) begin
              error($sformatf("completion: tag %0d has CRC word %08h, the known answer is %08h",
                              cpl_data[7:0], cpl_data[63:32], known_crc[cpl_data[7:0]]));
            end
            known_words++;
            known_crc.delete(cpl_data[7:0]);
          end
          received_crc[cpl_data[7:0]] = cpl_data[63:32];
          completed++;
          if (completion.status != 0) begin
            completed_errors++;
          end
          if (history_completed < history.size()) begin
            history[history_completed].completed = cycle;
            history[history_completed].done = 1;
            history_completed++;
          end
        end
      end
    end else begin
      cpl_waiting <= 0;
    end
    cpl_ready <= !chance(random_state, stall_percent);

    // cpl_data reads 0 from the opening after a core reset until the first completion
    if (!core_rst_n) begin
      since_release <= 0;
      completion_seen <= 0;
    end else begin
      if (since_release < 3) begin
        since_release <= since_release + 1;
      end
      if (cpl_valid) begin
        completion_seen <= 1;
      end
      if (checks_on && since_release == 3 && !completion_seen && !cpl_valid && cpl_data != 0) begin
        error($sformatf("completion: cpl_data 0x%016h before the first completion after the core reset", cpl_data));
      end
    end
  end

endmodule
