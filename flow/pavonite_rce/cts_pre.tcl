# scan chains by location
source $::env(COMMON_FLOW)/scan_stitch.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan_out port buffers
# The RTL ties each scan_out port low, so the flow leaves it unbuffered, and once stitched a chain
# comes straight from its last flop. The port gets its buffer here.
set port_buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![[$driver getMaster] isSequential]} {
    continue
  }
  set index [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$index]
  set port_net [odb::dbNet_create $block port_net_$index]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 933 "[$bterm getName] buffered by [$buffer getName]"
}
detailed_placement

# clock wires on M5 to M7
set_wire_rc -clock -layer M5

# The SRAMs and the partitions leave the clock net while the tree builder works on the top's own
# registers. cts_post.tcl then gives each of them a branch of its own from the clock port, timed
# against the registers' mean arrival.
set ::sram_clock_pins {}
set ::partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    set pin [$inst findITerm clk]
    lappend ::sram_clock_pins $pin
  } else {
    set pin [$inst findITerm core_clk]
    lappend ::partition_clock_pins $pin
  }
  $pin disconnect
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM and [llength $::partition_clock_pins] partition clock pins taken off the clock net"
