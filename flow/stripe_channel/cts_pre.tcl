# scan chains by location
source $::env(COMMON_FLOW)/scan_stitch.tcl

# clock wires on M5 and M6
set_wire_rc -clock -layer M5

# The SRAMs leave the clock net while the register tree is built, so that the builder puts them on
# no macro tree of their own. cts_post.tcl hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins $pin
    $pin disconnect
  }
}
utl::info FLW 920 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock net"
