set block [ord::get_db_block]

# the cell that drives a net, or the port
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# A leaf is free when the path up from it reaches the clock port through buffers alone. The SRAM
# clocks must come from a free leaf, since no SRAM clock pin is gated.
proc free_leaf {leaf} {
  set inst $leaf
  while {1} {
    set driver [clock_driver [[$inst findITerm A] getNet]]
    if {$driver eq {}} {
      return 1
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]] && [free_leaf $inst]} {
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 921 "the clock tree has no free leaf buffers"
}

# mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(BACKEND_SDC)
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match *DF* [get_property [$pin instance] ref_name]]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set mean [expr {$total / $count}]

# Each SRAM gets a branch of its own from the clock port: a chain of buffers along the line from
# the port to its clock pin, one added at a time until the SRAM is clocked 35 ps ahead of the
# registers' mean. The early edge gives the SRAM inputs their 50 ps of hold, and the 25 fF pins
# load no register branch.
set target [expr {$mean - 35.0}]
set port_net [[$block findBTerm core_clk] getNet]
set port_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set port_x [expr {([[$port_pin getBBox] xMin] + [[$port_pin getBBox] xMax]) / 2}]
set port_y [expr {([[$port_pin getBBox] yMin] + [[$port_pin getBBox] yMax]) / 2}]
set chain_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach pin $::sram_clock_pins {
  set sram [$pin getInst]
  set name [string map {. _} [$sram getName]]
  lassign [$pin getAvgXY] found px py
  set outline [$sram getBBox]
  if {$px < ([$outline xMin] + [$outline xMax]) / 2} {
    set px [expr {int($px) - 2000}]
  } else {
    set px [expr {int($px) + 1000}]
  }

  # the buffer at the pin
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  $pin connect $net
  set last [odb::dbInst_create $block $driver_master clkbuf_sram_$name]
  [$last findITerm Y] connect $net
  [$last findITerm A] connect $port_net
  $last setLocation $px [expr {int($py)}]
  $last setPlacementStatus PLACED
  set chain [list $last]

  # delay buffers ahead of it until the arrival reaches the target
  while {1} {
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
    if {$arrival >= $target - 10.0 || [llength $chain] >= 12} {
      break
    }
    set first [lindex $chain 0]
    set step [llength $chain]
    set buffer [odb::dbInst_create $block $chain_master clkbuf_sram_${name}_$step]
    set link [odb::dbNet_create $block clknet_sram_${name}_$step]
    $link setSigType CLOCK
    [$first findITerm A] disconnect
    [$first findITerm A] connect $link
    [$buffer findITerm Y] connect $link
    [$buffer findITerm A] connect $port_net
    set chain [linsert $chain 0 $buffer]
    set count [llength $chain]
    set index 0
    foreach inst $chain {
      set fraction [expr {double($index + 1) / $count}]
      $inst setLocation [expr {int($port_x + ($px - $port_x) * $fraction)}] [expr {int($port_y + ($py - $port_y) * $fraction)}]
      $inst setPlacementStatus PLACED
      incr index
    }
  }
  utl::info FLW 922 "[$sram getName] clocked at [format %.1f $arrival] ps through [llength $chain] buffers, target [format %.1f $target] ps"
}
detailed_placement

# double spacing for the clock wires
create_ndr -name clock_spacing -spacing {M5:0.048 M6:0.064}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    assign_ndr -ndr clock_spacing -net [$net getName]
  }
}

# port budgets from the built tree
source $::env(BACKEND_SDC)
estimate_parasitics -placement
report_clock_latency
puts "register clock mean [format %.1f $mean] ps before the SRAM buffers"
foreach pin $::sram_clock_pins {
  set name [[$pin getInst] getName]/clk
  puts "sram clock [format %.1f [get_property [get_pins $name] arrival_max_rise]] ps $name"
}

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
