# scan chains by location
source $::env(COMMON_FLOW)/scan_stitch.tcl

# clock wires on M5 to M7
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The SRAMs and the partitions leave the clock net while the top's register tree is built. The
# partitions hang on the trunk below, and cts_post.tcl hangs the SRAMs on the register tree.
set ::sram_clock_pins {}
set partition_clock_pins {}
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
    lappend partition_clock_pins $pin
  }
  $pin disconnect
}
utl::info FLW 930 "[llength $::sram_clock_pins] SRAM and [llength $partition_clock_pins] partition clock pins taken off the clock net"

# trunk
# The root stands in the spine at the middle of the partition pin band, the same distance from the
# four partition clock pins. A branch buffer beside each pin drives it, and one more feeds the
# top's own register tree.
set port_net [[$block findBTerm core_clk] getNet]
set spine_x 0
set spine_y 0
foreach pin $partition_clock_pins {
  lassign [$pin getAvgXY] found x y
  set spine_x [expr {$spine_x + $x / 4}]
  set spine_y [expr {$spine_y + $y / 4}]
}
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set root [odb::dbInst_create $block $trunk_master clkbuf_trunk_root]
set root_net [odb::dbNet_create $block clknet_trunk_root]
$root_net setSigType CLOCK
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
$root setLocation [expr {int($spine_x)}] [expr {int($spine_y)}]
$root setPlacementStatus PLACED

set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
foreach pin $partition_clock_pins {
  set name [[$pin getInst] getName]
  lassign [$pin getAvgXY] found x y
  set branch [odb::dbInst_create $block $branch_master clkbuf_trunk_$name]
  set net [odb::dbNet_create $block clknet_trunk_$name]
  $net setSigType CLOCK
  [$branch findITerm A] connect $root_net
  [$branch findITerm Y] connect $net
  $pin connect $net
  # beside the pin, on the spine side
  if {$x < $spine_x} {
    set x [expr {$x + 2 * $dbu}]
  } else {
    set x [expr {$x - 4 * $dbu}]
  }
  $branch setLocation [expr {int($x)}] [expr {int($y)}]
  $branch setPlacementStatus PLACED
}

# the top's registers and clock gates move to a net of their own below the root
set registers [odb::dbInst_create $block $branch_master clkbuf_trunk_registers]
set register_net [odb::dbNet_create $block clknet_trunk_registers]
$register_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $root} {
    $iterm disconnect
    $iterm connect $register_net
  }
}
[$registers findITerm A] connect $root_net
[$registers findITerm Y] connect $register_net
$registers setLocation [expr {int($spine_x)}] [expr {int($spine_y + 0.54 * $dbu)}]
$registers setPlacementStatus PLACED
detailed_placement

# The builder works below the trunk: on the register net, on every gated net below it and on the
# fab_clk tree.
set tree_nets [list clknet_trunk_registers [[[$block findBTerm fab_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets]}"
