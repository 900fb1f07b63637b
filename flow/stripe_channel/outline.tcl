set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr { double([$master getWidth]) / $micron }]
  set height [expr { double([$master getHeight]) / $micron }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $width * $height }]
    incr macro_count
    set macro_width [expr { max($macro_width, $width) }]
    set macro_height [expr { max($macro_height, $height) }]
  } else {
    set cell_area [expr { $cell_area + $width * $height }]
  }
}
if { $macro_count != 6 } {
  utl::error FLW 910 "expected six SRAMs in two columns of three, found $macro_count"
}
set column_height [expr { 3 * $macro_height }]

# taps
set row_height 0.27
set tap_area [expr { 0.108 * $row_height }]
set tap_distance 25.0

# The rows stand two rows and ten sites inside the outline, so that the edge rails keep their vias.
set inset 0.54

# outline
# Fixed at the base freeze to 50% utilization or just below at 1:1.4. The width is 61 steps of
# 1.728 um and the height 17 of 8.64 um, where the site, the row and every routing pitch up to M7
# repeat, so that a mirrored copy stays on the tracks of the top. Both revisions keep it, so the
# final one starts fuller. Taps stand at both ends of each row between the SRAM columns and every
# 25 um along it.
set width 105.408
set height 146.880
if { $height < $column_height + 2 * $inset } {
  utl::error FLW 911 "the outline is lower than the SRAM columns"
}
set rows [expr { round(($height - 2 * $inset) / $row_height) }]
set strip [expr { $width - 2 * $inset - 2 * $macro_width }]
set taps [expr { $rows * (2 + ceil($strip / $tap_distance)) * $tap_area }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $inset $inset [expr { $width - $inset }] [expr { $height - $inset }]]

set core_area [expr { ($width - 2 * $inset) * ($height - 2 * $inset) }]
set reached [expr { ($cell_area + $taps) / ($core_area - $macro_area) }]
set report [open $::env(REPORTS_DIR)/2_outline.rpt w]
foreach line [list \
  [format "cells %.1f um2 after scan swap, taps %.1f um2 (estimate)" $cell_area $taps] \
  [format "macros %d, %.1f um2" $macro_count $macro_area] \
  [format "outline %.3f x %.3f um, aspect 1:%.3f, core %s" $width $height [expr { $height / $width }] $::env(CORE_AREA)] \
  [format "utilization %.1f%%" [expr { 100 * $reached }]]] {
  puts "outline: $line"
  puts $report $line
}
close $report
