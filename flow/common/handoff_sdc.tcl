# constraints of one mode with the port budgets resolved on the routed level
# The project's constraints set each port budget against a register clock pin near the mean
# arrival, found by a procedure that a chip flow does not have, so the hand-off SDC is the one
# the timer holds after reading them, with that pin named.
set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set results $::env(LEVEL_RESULTS)

foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*]] {
  if {![string match *FAKE* $library] && ![string match *250407* $library]} {
    read_liberty $library
  }
}
foreach library $::env(MACRO_LIBS) {
  read_liberty [string map {CORNER slow} $library]
}
read_db $results/6_final.odb
if {![file exists $results/6_final.spef]} {
  error "$results/6_final.spef is missing"
}
read_spef $results/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
write_sdc -no_timestamp $::env(SDC_OUT)
