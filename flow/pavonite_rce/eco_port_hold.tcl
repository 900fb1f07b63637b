# extra hold requirement at the top's inputs, for the hold repairs of the tree and ECO stages only
# Each stage sources this after the flow SDC, read at the global level, whose port lists and
# reference pins it reuses, so a name that the SDC does not define stops the stage.
# The input budgets count from the register nearest the mean clock arrival. At the top that is one
# of the top's registers, while flat timing of both netlists takes it over the partitions'
# registers too and can find one several picoseconds earlier at FF. Every input's hold requirement
# is then that much harder flat, so the repair reads each input's earliest arrival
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
