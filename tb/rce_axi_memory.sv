`timescale 1ns/1ps

module rce_axi_memory
  import rce_ref_model::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         checks_on,
  input  logic [63:0]  cycle,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    beat_address_t   start;
    int unsigned     beats;
    longint unsigned due;
  } read_burst_t;

  typedef struct {
    bit [3:0]        id;
    beat_address_t   start;
    int unsigned     beats;
    int unsigned     logged;
  } write_burst_t;

  typedef struct {
    beat_t       data;
    bit [31:0]   strobes;
    bit          last;
  } write_data_t;

  typedef struct {
    beat_address_t address;
    beat_t         data;
    bit [31:0]     strobes;
  } pending_write_t;

  typedef struct {
    bit [3:0]        id;
    bit [1:0]        response;
    int unsigned     beats;
    int unsigned     logged;
    longint unsigned due;
  } response_t;

  // timing of the subordinate, set by the testbench per run
  int unsigned aw_stall_percent = 0;
  int unsigned w_stall_percent = 0;
  int unsigned ar_stall_percent = 0;
  int unsigned r_gap_percent = 0;
  int unsigned read_latency_min = 6;
  int unsigned read_latency_max = 6;
  int unsigned write_latency_min = 1;
  int unsigned write_latency_max = 4;

  // AWREADY rule
  address_rule_t address_rule = AW_RANDOM;

  // wready low in one cycle of every wready_period, or drawn at random when 0
  int unsigned wready_period = 0;

  read_burst_t    read_bursts [$];
  int unsigned    read_beat;
  write_burst_t   write_bursts [$];
  write_data_t    write_data [$];
  int unsigned    write_beat;
  pending_write_t pending [$];
  response_t      responses [$];

  // payloads held while valid waits for ready
  logic         aw_waiting;
  logic [51:0]  aw_held;
  logic         w_waiting;
  logic [288:0] w_held;
  logic         ar_waiting;
  logic [51:0]  ar_held;

  int unsigned  transfers;
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;
  bit [3:0]     write_ids_seen;

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    read_beat = 0;
    write_beat = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    aw_held = 0;
    w_held = 0;
    ar_held = 0;
    transfers = 0;
    write_ids_seen = 0;
  end

  function automatic void check_burst(string channel, bit [39:0] address, bit [7:0] length);
    bit [40:0] last;
    last = {1'b0, address} + 41'(length) * 32 + 31;
    if (address[4:0] != 0) begin
      error($sformatf("AXI %s address 0x%010h is not 32-byte aligned", channel, address));
    end
    if (length > 15) begin
      error($sformatf("AXI %s burst of %0d beats at 0x%010h", channel, length + 1, address));
    end
    if (last[40:12] != {1'b0, address[39:12]}) begin
      error($sformatf("AXI %s burst at 0x%010h, %0d beats, crosses a 4 KB boundary", channel, address, length + 1));
    end else if (last[40:9] != {1'b0, address[39:9]}) begin
      error($sformatf("AXI %s burst at 0x%010h, %0d beats, crosses a 512-byte boundary", channel, address, length + 1));
    end
  endfunction

  function automatic void reset_state();
    read_bursts.delete();
    read_beat = 0;
    write_bursts.delete();
    write_data.delete();
    write_beat = 0;
    pending.delete();
    responses.delete();
    write_placed = write_log.size();
  endfunction

  function automatic bit idle();
    return read_bursts.size() == 0 && write_bursts.size() == 0 && write_data.size() == 0 &&
           responses.size() == 0 && !rvalid && !bvalid;
  endfunction

  // assign W beats to their bursts in AW order
  function automatic void place_write_data();
    while (write_bursts.size() > 0 && write_data.size() > 0) begin
      write_burst_t burst;
      write_data_t  beat;
      beat_address_t address;
      burst = write_bursts[0];
      beat = write_data.pop_front();
      address = burst.start + 35'(write_beat);
      if (beat.last != (write_beat == burst.beats - 1)) begin
        error($sformatf("AXI W: wlast %0d on beat %0d of the %0d-beat burst at 0x%010h",
                        beat.last, write_beat + 1, burst.beats, {burst.start, 5'b0}));
      end
      if (!dram.exists(address)) begin
        error($sformatf("AXI W: write to 0x%010h, outside every test volume", {address, 5'b0}));
      end
      pending.push_back('{address: address, data: beat.data, strobes: beat.strobes});
      if (write_placed < write_log.size()) begin
        write_log[write_placed].address = address;
        write_log[write_placed].placed = 1;
        write_placed++;
      end
      write_beat++;
      if (write_beat == burst.beats) begin
        bit [1:0] response;
        response = 0;
        for (int unsigned index = 0; index < burst.beats; index++) begin
          if (write_error.exists(burst.start + 35'(index)) && response == 0) begin
            response = write_error[burst.start + 35'(index)];
          end
        end
        responses.push_back('{id: burst.id, response: response, beats: burst.beats, logged: burst.logged,
                              due: cycle + between(random_state, write_latency_min, write_latency_max)});
        void'(write_bursts.pop_front());
        write_beat = 0;
      end
    end
  endfunction

  // outputs in reset
  always @(posedge core_clk or negedge core_clk) begin
    if (checks_on && !core_rst_n && (awvalid || wvalid || arvalid || bready || rready)) begin
      error($sformatf("AXI valid or ready high while core_rst_n is low (aw %0d w %0d ar %0d b %0d r %0d)",
                      awvalid, wvalid, arvalid, bready, rready));
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_state();
      aw_waiting <= 0;
      w_waiting <= 0;
      ar_waiting <= 0;
      bvalid <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin

      // valid held until ready, payload stable
      if (aw_waiting && (!awvalid || {awid, awaddr, awlen} != aw_held)) begin
        error("AXI AW: valid or payload changed before awready");
      end
      if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_held)) begin
        error("AXI W: valid or payload changed before wready");
      end
      if (ar_waiting && (!arvalid || {arid, araddr, arlen} != ar_held)) begin
        error("AXI AR: valid or payload changed before arready");
      end
      aw_waiting <= awvalid && !awready;
      aw_held <= {awid, awaddr, awlen};
      w_waiting <= wvalid && !wready;
      w_held <= {wdata, wstrb, wlast};
      ar_waiting <= arvalid && !arready;
      ar_held <= {arid, araddr, arlen};
      stall_log[cycle] = !awready || !wready || !arready;

      // read address
      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen);
        if (arid != 0) begin
          error($sformatf("AXI AR: arid %0d, the design has one read ID", arid));
        end
        for (int unsigned index = 0; index <= arlen; index++) begin
          if (!dram.exists(beat_of(araddr) + 35'(index))) begin
            error($sformatf("AXI AR: read of 0x%010h, outside every test volume", araddr + 40'(index * 32)));
          end
        end
        read_bursts.push_back('{start: beat_of(araddr), beats: arlen + 1,
                                due: cycle + between(random_state, read_latency_min, read_latency_max)});
        transfers++;
      end

      // write address and data
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen);
        if (awid > 3) begin
          error($sformatf("AXI AW: awid %0d is not a channel number", awid));
        end
        write_bursts.push_back('{id: awid, start: beat_of(awaddr), beats: awlen + 1, logged: burst_log.size()});
        burst_log.push_back('{address_cycle: cycle, start: beat_of(awaddr), beats: awlen + 1, answered: 0,
                              response_cycle: 0});
        write_ids_seen[awid[1:0]] = 1;
        transfers++;
      end
      if (wvalid && wready) begin
        write_data.push_back('{data: wdata, strobes: wstrb, last: wlast});
        write_log.push_back('{cycle: cycle, address: 0, placed: 0});
      end
      place_write_data();

      // read data, sampled when the beat is presented, in AR order (one ID)
      if (rvalid && rready) begin
        read_log.push_back('{cycle: cycle, address: read_bursts[0].start + 35'(read_beat)});
        read_beat++;
        if (read_beat == read_bursts[0].beats) begin
          void'(read_bursts.pop_front());
          read_beat = 0;
        end
      end
      if (!rvalid || rready) begin
        if (read_bursts.size() > 0 && read_bursts[0].due <= cycle && !chance(random_state, r_gap_percent)) begin
          beat_address_t address;
          address = read_bursts[0].start + 35'(read_beat);
          rvalid <= 1;
          rid <= protocol_error.exists(address) && protocol_error[address] == 1 ? 4'h9 : 4'h0;
          rlast <= (read_beat == read_bursts[0].beats - 1) ^ (protocol_error.exists(address) && protocol_error[address] == 2);
          rresp <= read_error.exists(address) ? read_error[address] : 2'b00;
          rdata <= read_error.exists(address) ? ~dram[address] : dram[address];
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end

      // write responses; the data lands in memory when its response is presented
      if (bvalid && bready) begin
        if (responses[0].logged < burst_log.size()) begin
          burst_log[responses[0].logged].answered = 1;
          burst_log[responses[0].logged].response_cycle = cycle;
        end
        void'(responses.pop_front());
      end
      if (!bvalid || bready) begin
        if (responses.size() > 0 && responses[0].due <= cycle) begin
          response_t response;
          response = responses[0];
          bvalid <= 1;
          bid <= response.id;
          bresp <= response.response;
          for (int unsigned index = 0; index < response.beats; index++) begin
            pending_write_t write;
            beat_t value;
            write = pending.pop_front();
            value = dram[write.address];
            for (int lane = 0; lane < 32; lane++) begin
              if (write.strobes[lane]) begin
                value[8 * lane +: 8] = write.data[8 * lane +: 8];
              end
            end
            dram[write.address] = value;
          end
        end else begin
          bvalid <= 0;
        end
      end
    end

    case (address_rule)
      AW_AFTER_WVALID: awready <= wvalid;
      AW_AFTER_DATA:   awready <= core_rst_n && write_data.size() > 0;
      default:         awready <= !chance(random_state, aw_stall_percent);
    endcase
    if (wready_period != 0) begin
      wready <= cycle % wready_period != wready_period - 1;
    end else begin
      wready <= !chance(random_state, w_stall_percent);
    end
    arready <= !chance(random_state, ar_stall_percent);
  end

endmodule
