source [file join [file dirname [info script]] flat_design.tcl]

set paths [setting WORST_PATHS 5]

# flops and SRAMs without a rising clock edge are untimed, and would hide from the slack below
set unclocked 0
dict for {name pin} [clock_sinks] {
  if {[rise_arrival $pin max] eq ""} {
    if {$unclocked < $paths} { puts "error: no clock at $name" }
    incr unclocked
  }
}

# worst paths
report_checks -path_delay max -group_path_count $paths -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count $paths -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -group_path_count $paths -format end -digits 1
report_checks -path_delay min -group_path_count $paths -format end -digits 1

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
puts "clock pins without a rising edge $unclocked"
# an infinite slack means that nothing was timed
if {$setup_wns > 1e-6 || $hold_wns > 1e-6} { fail "no constrained path in mode $mode" }
puts [format "corner %s, mode %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
  $corner $mode [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
verdict [expr {$unclocked == 0 && $setup_wns >= 0 && $hold_wns >= 0}]
