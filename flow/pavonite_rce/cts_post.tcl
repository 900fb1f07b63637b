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
  utl::error FLW 931 "the clock tree has no free leaf buffers"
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

# Each SRAM gets a buffer of its own beside its clock pin, so that its 25 fF pin loads no register
# branch. The buffer is fed from the net on the path above the nearest free leaf whose arrival,
# plus about 30 ps for the buffer and its wire, lands 35 ps ahead of the registers' mean. The early
# edge gives the SRAM inputs their 50 ps of hold without hold buffers.
set target [expr {$mean - 35.0 - 30.0}]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach pin $::sram_clock_pins {
  lassign [$pin getAvgXY] found px py
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf inst x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed {}
  set feed_error {}
  set inst $best
  while {$inst ne {}} {
    set net [[$inst findITerm A] getNet]
    set driver [clock_driver $net]
    if {$driver eq {}} {
      set arrival 0.0
    } else {
      set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    }
    set error [expr {abs($arrival - $target)}]
    if {$feed_error eq {} || $error < $feed_error} {
      set feed $net
      set feed_error $error
    }
    set inst $driver
  }
  set sram [$pin getInst]
  set name [string map {. _} [$sram getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set outline [$sram getBBox]
  if {$px < ([$outline xMin] + [$outline xMax]) / 2} {
    set bx [expr {int($px) - 2000}]
  } else {
    set bx [expr {int($px) + 1000}]
  }
  $buffer setLocation $bx [expr {int($py)}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "[$sram getName] clocked by [$buffer getName] from [$feed getName]"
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
foreach name {u_channel_0 u_channel_1 u_channel_2 u_channel_3} {
  puts "partition clock pin [format %.1f [get_property [get_pins $name/core_clk] arrival_max_rise]] ps $name"
}

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
