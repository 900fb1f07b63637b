# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fab_clk}]

# functional mode: scan shift off, clock gates and chains in their functional state
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
# The SRAM views are typical only, so their cells get twice the margin.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# AXI4 manager, to the adjacent router
set axi_inputs [get_ports m_axi_* -filter "direction == input"]
set axi_outputs [get_ports m_axi_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 400 $axi_inputs
set_input_delay {*}$core_outside -min 0 $axi_inputs
set_output_delay {*}$core_outside -max 400 $axi_outputs
set_output_delay {*}$core_outside -min 0 $axi_outputs

# descriptor and completion queues, to the command processor
set queue_inputs [get_ports {desc_* cpl_*} -filter "direction == input"]
set queue_outputs [get_ports {desc_* cpl_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 550 $queue_inputs
set_input_delay {*}$core_outside -min 0 $queue_inputs
set_output_delay {*}$core_outside -max 550 $queue_outputs
set_output_delay {*}$core_outside -min 0 $queue_outputs

# AHB-Lite control port
set ahb_inputs [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay {*}$fab_outside -max 1000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# resets
# Each is released synchronously to its own clock, with the budget of the port that it resets.
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside -max 1000 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]

# The raw core_rst_n also closes the handshake outputs at its assertion, between core_clk edges.
set handshake_outputs [get_ports {desc_ready cpl_valid m_axi_awvalid m_axi_wvalid m_axi_bready m_axi_arvalid m_axi_rready}]
# asynchronous assertion: outputs fall at the receiver within 2000 ps of it, both port budgets included
set_max_delay 2000 -ignore_clock_latency -from [get_ports core_rst_n] -to $handshake_outputs
# asynchronous assertion: no hold relation
set_false_path -hold -from [get_ports core_rst_n] -to $handshake_outputs

# scan ports
# Chain 3 holds the fab_clk registers, every other chain core_clk registers.
set core_scan_inputs {}
set core_scan_outputs {}
foreach chain {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 500 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 500 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fab_outside -max 1250 [get_ports {scan_in[3]}]
set_input_delay {*}$fab_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$fab_outside -max 1250 [get_ports {scan_out[3]}]
set_output_delay {*}$fab_outside -min 0 [get_ports {scan_out[3]}]

# scan_en is 0 here, so no flop captures scan_in and no one samples scan_out; hold stays checked
set_false_path -setup -from [get_ports {scan_in[*]}]
# scan_en is 0 here, so no flop captures scan_in and no one samples scan_out; hold stays checked
set_false_path -setup -to [get_ports {scan_out[*]}]

# crossings between core_clk and fab_clk
# The clocks are asynchronous. Each crossing is bounded to 1000 ps, one functional core_clk
# period, or less where its reason says so, without clock latency, and its hold check is cut.

# volume command request, into its core_clk synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_pins u_control.u_core.u_request_sync.stage1_q*/D]
# asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks fab_clk] -to [get_pins u_control.u_core.u_request_sync.stage1_q*/D]

# held volume entry, index and operation, stable while the request is up
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_control.vol_req_entry* u_control.vol_req_index* u_control.vol_req_write*}] -to [get_clocks core_clk]
# asynchronous clocks: no hold relation
set_false_path -hold -from [get_cells {u_control.vol_req_entry* u_control.vol_req_index* u_control.vol_req_write*}] -to [get_clocks core_clk]

# acknowledge, activity and status flags, into their fab_clk synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_control.u_handshake_sync.stage1_q*/D u_control.u_status_sync.stage1_q*/D}]
# asynchronous clocks: no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_control.u_handshake_sync.stage1_q*/D u_control.u_status_sync.stage1_q*/D}]

# Gray-coded completion and error counts, into their fab_clk synchronizers
# Bounded to 700 ps: two increments on consecutive core_clk edges must never reach the synchronizer
# together, so the bits of one count arrive within one core_clk period of each other with room for
# the launch and capture skew.
set_max_delay 700 -ignore_clock_latency -from [get_cells {u_control.u_core.u_completed_counter.gray* u_control.u_core.u_errors_counter.gray*}] -to [get_pins {u_control.u_completed_sync.stage1_q*/D u_control.u_errors_sync.stage1_q*/D}]
# asynchronous clocks: no hold relation
set_false_path -hold -from [get_cells {u_control.u_core.u_completed_counter.gray* u_control.u_core.u_errors_counter.gray*}] -to [get_pins {u_control.u_completed_sync.stage1_q*/D u_control.u_errors_sync.stage1_q*/D}]

# count hold flag, into its fab_clk synchronizer
# Bounded to half a core_clk period: the flag rises one core_clk edge before a core reset clears the
# Gray counts, and must reach its synchronizer ahead of every Gray bit that the reset changes.
set_max_delay 500 -ignore_clock_latency -from [get_cells u_control.u_core.count_hold*] -to [get_pins u_control.u_count_hold_sync.stage1_q*/D]
# asynchronous clocks: no hold relation
set_false_path -hold -from [get_cells u_control.u_core.count_hold*] -to [get_pins u_control.u_count_hold_sync.stage1_q*/D]

# entry read back, held by the core side until the acknowledge has crossed
set_max_delay 1000 -ignore_clock_latency -from [get_cells u_control.u_core.read_entry*] -to [get_clocks fab_clk]
# asynchronous clocks: no hold relation
set_false_path -hold -from [get_cells u_control.u_core.read_entry*] -to [get_clocks fab_clk]
