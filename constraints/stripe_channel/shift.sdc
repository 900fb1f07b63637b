# core clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# every flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# clock gates pass every edge while shifting
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the SRAM views are typical only, so their delays get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 4 [all_outputs]

# port budgets, 350 ps outside the partition
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# reset, commands and slots from the top
set inputs [get_ports {core_rst_n cmd_valid cmd_data[*] rd_*}]
set_input_delay {*}$outside -max 350 $inputs
set_input_delay {*}$outside -min 0 $inputs

# command ready, write beats and status to the top
set outputs [get_ports {cmd_ready wr_* sts_*}]
set_output_delay {*}$outside -max 350 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan
# A partition chain runs straight from a block scan port, where the tester takes half the shift
# period, so the partition's scan ports get those 5000 ps plus 500 ps for the top's wire.
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 5500 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
