# timing view and abstract of a routed level, one corner a session
# With several corners loaded, the fast view would take the slow clock-to-output.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set level $::env(LEVEL)
set results $::env(LEVEL_RESULTS)
set views $::env(VIEW_DIR)

foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_${tag}_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_*.lib*]] {
  if {![string match *FAKE* $library] && ![string match *250407* $library]} {
    read_liberty $library
  }
}
foreach library $::env(MACRO_LIBS) {
  read_liberty [string map [list CORNER $corner] $library]
}
read_db $results/6_final.odb

# The view is written without the driving cell, which write_timing_model would count into every
# arc, and with the scan enable and test mode free, so that it holds the arcs of both modes.
set constraints [open $::env(CONSTRAINTS) r]
set text [read $constraints]
close $constraints
set stripped [open $views/${level}_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $stripped $line
  }
}
puts $stripped "unset_case_analysis \[get_ports {scan_en test_mode}\]"
close $stripped
set ::clock_tree_built 1
read_sdc $views/${level}_$corner.sdc

if {![file exists $results/6_final.spef]} {
  error "$results/6_final.spef is missing"
}
read_spef $results/6_final.spef
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
