# yosys -c flow/check/reset_netlist.tcl, with the design in the environment
# A generic netlist for the four-state reset simulation. Every register stays a plain flop
# with its reset and enable as multiplexers in front of it and no initial value, so that Icarus
# starts it unknown. Case statements become multiplexer trees, because a Verilog case with an
# unknown select takes the default and would hide an unknown.
set top $::env(RESET_SIM_TOP)
set netlist $::env(RESET_SIM_NETLIST)

# sources, macros and clock gates as black boxes
yosys read_verilog -sv -lib {*}$::env(RESET_SIM_MODELS)
set defines {}
foreach name $::env(RESET_SIM_DEFINES) {
  lappend defines -D $name
}
yosys read_slang --threads 1 {*}$defines --top $top {*}$::env(RESET_SIM_FILES)
yosys hierarchy -check -top $top
yosys proc

# a test case changes the elaborated design here
if {$::env(RESET_SIM_FAULT) ne ""} {
  yosys script $::env(RESET_SIM_FAULT)
}

yosys memory
yosys pmuxtree
yosys bwmuxmap
yosys opt_clean
yosys check -assert
yosys stat
yosys write_verilog -noattr $netlist
