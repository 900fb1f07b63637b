set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set report $::env(REPORTS_DIR)/3_place_summary.rpt

# cells, area and threshold voltage
set cells 0
set taps 0
set cell_area 0.0
set macro_area 0.0
array set flavors {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $micron / $micron }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [string match TAPCELL* [$master getName]] } {
    incr taps
    continue
  }
  incr cells
  if { [regexp {_ASAP7_75t_(S?L|R)$} [$master getName] -> flavor] } {
    incr flavors($flavor)
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $micron / $micron }]
set die [$block getDieArea]

set lines {}
lappend lines [format "outline %.3f x %.3f um" \
  [expr { double([$die dx]) / $micron }] [expr { double([$die dy]) / $micron }]]
lappend lines [format "cells %d, taps and endcaps %d" $cells $taps]
lappend lines [format "standard cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
lappend lines [format "utilization %.1f%%" [expr { 100 * $cell_area / ($core_area - $macro_area) }]]
foreach flavor {R L SL} {
  lappend lines [format "%sVT cells %d (%.1f%%)" $flavor $flavors($flavor) \
    [expr { 100.0 * $flavors($flavor) / $cells }]]
}

# setup in the functional mode, worst over both corners, which is the slow one
estimate_parasitics -placement
foreach command {report_worst_slack report_wns report_tns} {
  tee -quiet -variable result "$command -max -digits 1"
  lappend lines [string trim $result]
}

set summary [open $report w]
foreach line $lines {
  puts "place: $line"
  puts $summary $line
}
close $summary
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $::env(REPORTS_DIR)/3_place_paths.rpt
