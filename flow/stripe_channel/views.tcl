# timing view and abstract of the routed partition
# One corner a session: with both corners loaded, the fast view would take the slow clock-to-output.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set results $::env(CHANNEL_RESULTS)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : $results}]

# The views normally come from the routed partition. Taken from global route instead, they let
# the top start while the partition is routed.
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "6_final"}]
read_db $results/$source.odb
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_${tag}_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_*.lib*]] {
  if {![string match *FAKE* $library] && ![string match *250407* $library]} {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# The view is written without the driving cell, which write_timing_model would count into every arc,
# and with the scan enable and test mode free, so that it holds the arcs of both modes.
set constraints [open $::env(CONSTRAINTS) r]
set text [read $constraints]
close $constraints
set stripped [open $views/views_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $stripped $line
  }
}
puts $stripped "unset_case_analysis \[get_ports {scan_en test_mode}\]"
close $stripped
set ::clock_tree_built 1
read_sdc $views/views_$corner.sdc

if {$source eq "6_final"} {
  if {![file exists $results/6_final.spef]} {
    error "$results/6_final.spef is missing"
  }
  read_spef $results/6_final.spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
}
write_timing_model -library_name stripe_channel_$corner $views/stripe_channel_$corner.lib

# clock latency behind the pin, for the top's partition branches: the registers' mean and the
# SRAMs' earliest arrival, with the constraints' derates as the top's tree reads its own
set total 0.0
set count 0
set sram_first {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    set sram_first [expr {$sram_first eq {} ? $arrival : min($sram_first, $arrival)}]
  } else {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set latency [open $views/stripe_channel_clock_$corner.txt w]
puts $latency [format "register_mean %.1f\nsram_first %.1f" [expr {$total / $count}] $sram_first]
close $latency
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/stripe_channel.lef
}
