# core reset stages beside their gates
# A path from the core reset stages that still misses setup after this stage's repairs crosses the
# die to the handshake gates, and buffering cannot close it. The stages move beside the gates
# (eco_reset_stages.tcl), and the nets that the move changes are repaired and routed again here,
# so that the detailed route starts from met timing.
set ::eco_moved_cells {}
proc eco_read_extracted {} {
  estimate_parasitics -placement
}

global_route -start_incremental
source [file join [file dirname [info script]] eco_reset_stages.tcl]
set moved [expr {[llength $::eco_moved_cells] > 0}]
if {$moved} {
  detailed_placement
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_reset_stages.rpt

if {$moved} {
  estimate_parasitics -global_routing
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_reset_design.rpt

  estimate_parasitics -global_routing
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_reset_timing.rpt
  estimate_parasitics -global_routing
  check_placement -verbose
}

# figures at the end of the stage
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach flop $reset_stages {
  report_checks -path_delay max -from [get_pins [$flop getName]/CLK] -fields {slew cap fanout} -digits 1
}
