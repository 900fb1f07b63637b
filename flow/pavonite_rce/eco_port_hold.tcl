# Extra hold requirement at the top's inputs, for the hold repairs of the tree stage
# (cts_post.tcl) and the ECO stage (flow/common/eco.tcl) only (ECO_HOLD_PORTS_TCL). Each sources it
# after the flow SDC, read at the global level, whose port lists and reference pins it reuses: a
# name that the SDC no longer defines stops the stage.
#
# The input budgets count from the register nearest the mean clock arrival. At the top that is
# one of the top's registers; flat timing of both netlists takes it over the partitions'
# registers too, and top_eco_05's flat reference came 6.7 ps earlier at FF
# (u_engine.u_launcher.gen_pair[1].data_q[203] at 269.6 ps against
# u_engine.u_writer.gen_buffer[8].data_q[235] at 276.3 ps). Every input's hold requirement is then
# that much harder flat, and scan_in[1] to a descriptor port flop (SI) met the top's sign-off at
# +3.5 ps and missed flat by 3.3 ps. The repair therefore reads each input's earliest arrival
# ECO_HOLD_PORT_MARGIN ps (default 10) before the constraints' 0.

proc eco_port_hold {action} {
  set margin [expr {[info exists ::env(ECO_HOLD_PORT_MARGIN)] ? $::env(ECO_HOLD_PORT_MARGIN) : 10}]
  set value [expr {$action eq "apply" ? -$margin : 0}]
  set groups [list \
    $::core_outside $::axi_inputs \
    $::core_outside $::queue_inputs \
    $::core_outside [get_ports core_rst_n] \
    $::core_outside $::core_scan_inputs \
    $::fab_outside $::ahb_inputs \
    $::fab_outside [get_ports fab_rst_n] \
    $::fab_outside [get_ports {scan_in[3]}]]
  set count 0
  foreach {outside ports} $groups {
    if {[llength $ports] == 0} {
      error "eco_port_hold: an input group of the SDC is empty"
    }
    set_input_delay {*}$outside -min $value $ports
    incr count [llength $ports]
  }
  utl::info FLW 960 "input hold requirement: min input delay $value ps on $count inputs ($action)"
}
