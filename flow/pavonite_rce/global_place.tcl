source $::env(TOP_FLOW)/port_cells.tcl
source $::env(COMMON_FLOW)/check_place.tcl
