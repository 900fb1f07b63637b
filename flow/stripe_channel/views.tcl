# timing view and abstract of the placed partition
# One corner a session: with both corners loaded, the fast view would take the slow clock-to-output.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set tag [dict get {slow SS typical TT fast FF} $corner]
set results $::env(CHANNEL_RESULTS)

read_db $results/3_place.odb
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_${tag}_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_*.lib*]] {
  if {![string match *FAKE* $library] && ![string match *250407* $library]} {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# The view is written without the driving cell, which write_timing_model would count into every arc.
set constraints [open $::env(CONSTRAINTS) r]
set text [read $constraints]
close $constraints
set stripped [open $results/views_$corner.sdc w]
foreach line [split $text "\n"] {
  if {![string match *set_driving_cell* $line]} {
    puts $stripped $line
  }
}
close $stripped
read_sdc $results/views_$corner.sdc

source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name stripe_channel_$corner $results/stripe_channel_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/stripe_channel.lef
}
