source $::env(COMMON_FLOW)/report_place.tcl

# setup slack by clock in the functional mode at the slow corner
set report [open $::env(REPORTS_DIR)/3_place_clocks.rpt w]
foreach clock {core_clk fab_clk} {
  set worst 0.0
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  set line [format "%s WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $clock $worst $total $failing]
  puts "place: $line"
  puts $report $line
}
close $report
report_checks -path_delay max -path_group core_clk -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/3_place_core_clk.rpt
report_checks -path_delay max -path_group fab_clk -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/3_place_fab_clk.rpt
