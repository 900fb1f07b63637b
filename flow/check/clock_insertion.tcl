source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit [setting INSERTION_LIMIT 595]
set skew_limit [setting SKEW_LIMIT 100]
set sample [setting WORST_SINKS 5]

# The budgets are nominal tree delays of the corner, so the derates of the constraints are taken off.
unset_timing_derate

set sinks [clock_sinks]
set srams {}
foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram7_*"] {
  dict set srams [get_full_name $cell]/clk 1
}
set fab_sinks {}
foreach pin [all_registers -edge_triggered -clock_pins -clock fab_clk] {
  dict set fab_sinks [get_full_name $pin] 1
}

# arrival of a rising clock edge at each sink, from the core_clk pin
set source [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
set arrivals {}
set unclocked {}
dict for {name pin} $sinks {
  if {[dict exists $fab_sinks $name]} continue
  set late [rise_arrival $pin max]
  set early [rise_arrival $pin min]
  if {$late eq "" || $early eq "" || [get_clocks core_clk] ni [get_property $pin clocks]} {
    lappend unclocked $name
    continue
  }
  lappend arrivals [list $name [expr {$early - $source}] [expr {$late - $source}]]
}
if {[llength $arrivals] == 0} { fail "no sink receives core_clk" }

# spread by level
set by_late [lsort -real -decreasing -index 2 $arrivals]
set by_early [lsort -real -increasing -index 1 $arrivals]
set latest [lindex $by_late 0 2]
set earliest [lindex $by_early 0 1]
puts [format "core_clk pin arrival %.1f ps" $source]
puts "core_clk sinks [llength $arrivals] ([dict size $srams] SRAMs), fab_clk sinks [dict size $fab_sinks], without a core_clk arrival [llength $unclocked]"
set levels {}
foreach sink $arrivals {
  set level [lindex [split [lindex $sink 0] /] 0]
  if {$level ni $partitions} { set level top }
  dict lappend levels $level $sink
  if {[dict exists $srams [lindex $sink 0]]} { dict lappend levels SRAMs $sink }
}
foreach level [concat top $partitions SRAMs] {
  if {![dict exists $levels $level]} { fail "no core_clk sink in $level" }
  set members [dict get $levels $level]
  set low [lindex [lsort -real -index 1 $members] 0 1]
  set high [lindex [lsort -real -decreasing -index 2 $members] 0 2]
  puts [format "%-12s %6d sinks, arrival %7.1f to %7.1f ps" $level [llength $members] $low $high]
}
puts "latest sinks"
foreach sink [lrange $by_late 0 [expr {$sample - 1}]] {
  puts [format "  %7.1f ps  %s" [lindex $sink 2] [lindex $sink 0]]
}
puts "earliest sinks"
foreach sink [lrange $by_early 0 [expr {$sample - 1}]] {
  puts [format "  %7.1f ps  %s" [lindex $sink 1] [lindex $sink 0]]
}
foreach name [lrange $unclocked 0 [expr {$sample - 1}]] {
  puts "error: no core_clk arrival at $name"
}

# arrival histogram in 10 ps bins, by level
set bins {}
foreach sink $arrivals {
  set name [lindex $sink 0]
  set level [expr {[dict exists $srams $name] ? "SRAM" : ([lindex [split $name /] 0] in $partitions ? "partition" : "top")}]
  set bin [expr {int(floor([lindex $sink 2] / 10.0)) * 10}]
  dict incr bins "$bin $level"
}
puts "histogram of late arrivals, 10 ps bins: top, partitions, SRAMs"
for {set bin [expr {int(floor($earliest / 10.0)) * 10}]} {$bin <= $latest} {incr bin 10} {
  set counts {}
  foreach level {top partition SRAM} {
    lappend counts [expr {[dict exists $bins "$bin $level"] ? [dict get $bins "$bin $level"] : 0}]
  }
  puts [format "  %5d ps %6d %6d %4d" $bin {*}$counts]
}

set skew [expr {$latest - $earliest}]
puts [format "corner %s: insertion max %.1f ps, min %.1f ps (limit %s), skew %.1f ps (limit %s)" \
  $corner $latest $earliest $insertion_limit $skew $skew_limit]
verdict [expr {[llength $unclocked] == 0 && $latest <= $insertion_limit && $skew <= $skew_limit}]
