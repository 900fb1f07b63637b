# netlist and estimated parasitics of a level's database before detailed routing, for the flat
# clock and timing checks at the tree and global route stages
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(DATABASE)
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib* $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*]] {
  if {![string match *FAKE* $library] && ![string match *250407* $library]} {
    read_liberty $library
  }
}
foreach library $::env(MACRO_LIBS) {
  read_liberty $library
}

# Branch and delay buffers of the trees carry their nets' names until the final stage, and the
# timer then annotates none of those nets, so they get the names that the final stage gives them.
source [file dirname [info script]]/../common/unique_names.tcl

# The wires are estimated from placement with the clock on M5, as the tree stage estimates them,
# at global route too. Either estimate puts the partitions' sinks well ahead of their routed
# arrival, so the figures rank trials and no more.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $::env(SPEF)
# taps and end caps have no timing view
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [$master isFiller]} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST)
