`timescale 1ns/1ps

module rce_ahb_driver
  import rce_ref_model::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  // wait states of the last transfer's data phase
  int unsigned wait_states;

  // cycles the last address phase waited
  int unsigned address_waits;

  initial begin
    hsel = 0;
    haddr = 0;
    htrans = 0;
    hwrite = 0;
    hsize = 0;
    hburst = 0;
    hprot = 0;
    hwdata = 0;
    wait_states = 0;
    address_waits = 0;
  end

  // one single transfer. The address phase is driven from the next falling edge, so it is
  // sampled by the rising edge after it; the task returns in the last cycle of the data phase.
  task automatic transfer(input bit select, input bit [1:0] kind, input bit write, input bit [11:0] address,
                          input bit [31:0] data, input bit [2:0] size,
                          output bit [31:0] read_data, output bit error_response, output bit completed);
    bit accepted;
    read_data = 0;
    error_response = 0;
    completed = 0;
    wait_states = 0;
    address_waits = 0;
    @(negedge fab_clk);
    hsel = select;
    htrans = kind;
    haddr = address;
    hwrite = write;
    hsize = size;
    hburst = 0;
    hprot = 4'b0011;

    // address phase
    accepted = 0;
    for (int cycle = 0; cycle < 64 && !accepted; cycle++) begin
      accepted = hreadyout && fab_rst_n;
      address_waits += !accepted;
      @(negedge fab_clk);
    end
    hsel = 0;
    htrans = 0;
    hwdata = data;
    if (!accepted || !fab_rst_n) begin
      if (fab_rst_n) begin
        error($sformatf("AHB: address phase at 0x%03h never accepted", address));
      end
      return;
    end
    if (!select || kind != 2'b10) begin
      completed = 1;
      return;
    end

    // data phase
    for (int cycle = 0; cycle < 256; cycle++) begin
      if (!fab_rst_n) begin
        return;
      end
      if (hreadyout) begin
        read_data = hrdata;
        error_response = hresp;
        completed = 1;
        return;
      end
      wait_states++;
      @(negedge fab_clk);
    end
    error($sformatf("AHB: data phase at 0x%03h never completed", address));
  endtask

  // two writes with no idle cycle between them. A fab reset sampled in the second data phase
  // resets the manager, which then drives its reset value of 0 on hwdata and leaves the transfer.
  task automatic write_pair(input bit [11:0] first_address, input bit [31:0] first_data,
                            input bit [11:0] second_address, input bit [31:0] second_data,
                            output bit first_completed, output bit second_completed);
    bit reset_taken;
    first_completed = 0;
    second_completed = 0;
    wait_states = 0;
    @(negedge fab_clk);
    hsel = 1;
    htrans = 2'b10;
    haddr = first_address;
    hwrite = 1;
    hsize = 3'd2;
    hburst = 0;
    hprot = 4'b0011;

    // first address phase
    for (int cycle = 0; cycle < 64 && !hreadyout; cycle++) begin
      @(negedge fab_clk);
    end
    if (!hreadyout) begin
      error($sformatf("AHB: address phase at 0x%03h never accepted", first_address));
      return;
    end
    @(negedge fab_clk);
    haddr = second_address;
    hwdata = first_data;

    // first data phase, second address phase
    for (int cycle = 0; cycle < 256 && !hreadyout; cycle++) begin
      @(negedge fab_clk);
    end
    if (!hreadyout) begin
      error($sformatf("AHB: data phase at 0x%03h never completed", first_address));
      return;
    end
    first_completed = !hresp;
    @(negedge fab_clk);
    hsel = 0;
    htrans = 0;
    hwdata = second_data;

    // second data phase
    for (int cycle = 0; cycle < 256; cycle++) begin
      if (hreadyout) begin
        second_completed = !hresp;
        return;
      end
      wait_states++;
      @(posedge fab_clk);
      reset_taken = !fab_rst_n;
      @(negedge fab_clk);
      if (reset_taken) begin
        hwdata = 0;
        return;
      end
    end
    error($sformatf("AHB: data phase at 0x%03h never completed", second_address));
  endtask

endmodule
