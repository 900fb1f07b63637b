# clock tuning on global route estimates
# The tree stage tunes each register group and macro branch on placement estimates, and on the
# global route the registers come out later and unevenly, most of all on the branches into the
# west channel and behind long tuning chains. The tree stage therefore ends by routing the design
# globally and bringing the middle of each unit's range to one target on global route estimates,
# after the leaves below each clock gate are brought together. A unit is made later by BUFx4f
# buffers at the start of its own delay chain, or in front of its root where it has none, and
# earlier by taking out delay buffers that feed its root alone. A late unit with no such buffer
# gets a branch from the port.
# The global route stage routes the result again from scratch. In a hook of its own this step
# leaves the timer's parasitics in a state that stops that stage's repair_design (EST-0104).

set clock_step 15.0
set clock_settle 8.0
set ::clock_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set ::clock_added 0

proc clock_tune_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc clock_tune_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Each unit is a root pin and the offset that turns its arrival into the registers' time. A unit
# is the top registers below one clock gate or one leaf buffer (root the gate's CLK or the leaf's
# A, arrival their mean), a partition's clock pin (its registers come CHANNEL_CLOCK_LATENCY and
# CHANNEL_CLOCK_PIN_LAG later) or an SRAM's clock pin (clocked 35 ps ahead of the registers).
proc clock_tune_units {} {
  set units {}
  foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set arrival [get_property $pin arrival_max_rise]
    if {[$master isBlock]} {
      set offset [expr {[string match fakeram* [$master getName]] ? 35.0 : $::env(CHANNEL_CLOCK_LATENCY) + $::env(CHANNEL_CLOCK_PIN_LAG)}]
      dict set units $iterm [list [expr {$arrival + $offset}]]
      continue
    }
    set root $iterm
    set inst [clock_tune_driver [$iterm getNet]]
    if {$inst ne {}} {
      set root [$inst findITerm A]
    }
    while {$inst ne {}} {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set root [$inst findITerm CLK]
        break
      }
      set inst [clock_tune_driver [[$inst findITerm A] getNet]]
    }
    dict lappend units $root $arrival
  }
  return $units
}

# leaves below each clock gate, as the registers' arrivals by the A pin of the buffer that clocks
# them for each gate's CLK
# A buffer that also drives other buffers is no leaf, because delaying it delays every leaf below
# it (the writer's head gate has one that clocks one register and 13 leaves). The builder's dummy
# loads (clkload*) drive nothing and leave a leaf a leaf.
proc clock_tune_leaves {} {
  set ::clock_tune_inner {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_tune_driver $net]
    if {$driver eq {}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
          && ![string match clkload* [$inst getName]]} {
        dict set ::clock_tune_inner [$driver getName] 1
        break
      }
    }
  }
  set gates {}
  foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set leaf [clock_tune_driver [$iterm getNet]]
    if {$leaf eq {} || [string match ICG* [[$leaf getMaster] getName]] || [dict exists $::clock_tune_inner [$leaf getName]]} {
      continue
    }
    set inst $leaf
    while {$inst ne {} && ![string match ICG* [[$inst getMaster] getName]]} {
      set inst [clock_tune_driver [[$inst findITerm A] getNet]]
    }
    if {$inst eq {}} {
      continue
    }
    dict update gates [$inst findITerm CLK] leaves {
      dict lappend leaves [$leaf findITerm A] [get_property $pin arrival_max_rise]
    }
  }
  return $gates
}

proc clock_tune_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# A unit is judged by the middle of its range, since the window is set by the ends of the ranges.
proc clock_tune_middle {values} {
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

proc clock_tune_report {units label} {
  set arrivals [lsort -real [concat {*}[dict values $units]]]
  utl::info FLW 962 [format "clock at global route, %s: %d sinks from %.1f to %.1f ps, mean %.1f ps" \
    $label [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [clock_tune_mean $arrivals]]
  set ranges {}
  dict for {root values} $units {
    lappend ranges [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [[$root getInst] getName]/[[$root getMTerm] getName]]
  }
  foreach unit [concat [lrange [lsort -real -index 0 $ranges] 0 2] [lrange [lsort -real -index 1 $ranges] end-2 end]] {
    utl::info FLW 964 [format "  %.1f to %.1f ps %s" {*}$unit]
  }
}

# Buffers where a delay chain above the root starts, so that they drive the short wire of the
# chain. A root with no chain of its own gets them in front of it, beside it.
proc clock_tune_add {root count} {
  set net [$root getNet]
  set spot [$root getInst]
  set walk $net
  while {[clock_tune_loads $walk] == 1} {
    set driver [clock_tune_driver $walk]
    if {$driver eq {} || ![regexp {^(clktune|clkbranch|clkgrt)_} [$driver getName]]} {
      break
    }
    if {[[$driver getMaster] getName] eq [$::clock_buffer getName]} {
      set net $walk
      set spot $driver
    }
    set walk [[$driver findITerm A] getNet]
  }
  # the one load that moves: the root, or the cell below the chain's first buffer
  set loads [list $root]
  if {$spot ne [$root getInst]} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  if {[[$spot getMaster] isBlock]} {
    set spot [clock_tune_driver $net]
  }
  lassign [$spot getLocation] x y
  foreach iterm $loads {
    $iterm disconnect
  }
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::clock_buffer clkgrt_$::clock_added]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [ord::get_db_block] clkgrt_$::clock_added]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::clock_added
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

# Up to count BUFx4f buffers out of the chain above a root, where each feeds that chain alone.
# The walk stops at the first net that has other loads, so no other unit moves, and at the
# first cell that the tree builder placed.
proc clock_tune_remove {root count} {
  set removed 0
  set net [$root getNet]
  while {$removed < $count && [clock_tune_loads $net] == 1} {
    set driver [clock_tune_driver $net]
    if {$driver eq {} || [$driver findITerm A] eq "NULL"} {
      break
    }
    set input [[$driver findITerm A] getNet]
    if {![regexp {^(clktune|clkbranch|clkgrt)_} [$driver getName]]} {
      break
    }
    if {[[$driver getMaster] getName] ne [$::clock_buffer getName]} {
      set net $input
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $driver} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net [$root getNet]
  }
  return $removed
}

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_tuning.rpt -congestion_iterations 30
estimate_parasitics -global_routing
set units [clock_tune_units]
clock_tune_report $units before

# leaves below a clock gate
# The builder balances the leaves below a clock gate only coarsely, and those beside the gate and
# those out in the west channel can differ by nearly 100 ps on global route estimates. Each leaf
# is brought towards its gate's latest leaf as first measured, by buffers in front of it or by
# taking out those added here. The reference stays fixed and counts round towards zero, because a
# BUFx4f in front of a large leaf can overshoot and become the latest, and a reference measured
# again in each round would then delay every other leaf after it.
set reference {}
dict for {gate leaves} [clock_tune_leaves] {
  set latest -1e9
  dict for {leaf values} $leaves {
    set latest [expr {max($latest, [clock_tune_middle $values])}]
  }
  dict set reference $gate $latest
}
for {set round 0} {$round < 2} {incr round} {
  global_route -start_incremental
  set later 0
  set earlier 0
  dict for {gate leaves} [clock_tune_leaves] {
    if {![dict exists $reference $gate]} {
      continue
    }
    dict for {leaf values} $leaves {
      set error [expr {[dict get $reference $gate] - [clock_tune_middle $values]}]
      set count [expr {int($error / $clock_step)}]
      if {abs($error) < 10.0 || $count == 0} {
        continue
      }
      if {$count > 0} {
        clock_tune_add $leaf $count
        incr later
      } elseif {[clock_tune_remove $leaf [expr {-$count}]] > 0} {
        incr earlier
      }
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_leaves_$round.rpt
  estimate_parasitics -global_routing
  set units [clock_tune_units]
  utl::info FLW 965 "clock tuning of leaves, round $round: $later leaves delayed, $earlier made earlier"
  clock_tune_report $units "leaves, round $round"
  if {$later == 0 && $earlier == 0} {
    break
  }
}

# A unit that would undo its last change stays unless it is more than 20 ps off.
set last_change {}
set branched {}
for {set round 0} {$round < 5} {incr round} {
  set middles {}
  dict for {root values} $units {
    lappend middles {*}[lrepeat [llength $values] [clock_tune_middle $values]]
  }
  set middles [lsort -real $middles]
  set target [lindex $middles [expr {[llength $middles] / 2}]]
  global_route -start_incremental
  set later 0
  set earlier 0
  dict for {root values} $units {
    set error [expr {$target - [clock_tune_middle $values]}]
    if {abs($error) < $clock_settle} {
      continue
    }
    set count [expr {int(round($error / $clock_step))}]
    if {[dict exists $last_change $root] && $count * [dict get $last_change $root] < 0 && abs($error) < 20.0} {
      continue
    }
    if {$count > 0} {
      clock_tune_add $root $count
      dict set last_change $root $count
      incr later
    } elseif {$count < 0 && [clock_tune_remove $root [expr {-$count}]] > 0} {
      dict set last_change $root $count
      incr earlier
    } elseif {$error < -20.0 && ![[[$root getInst] getMaster] isBlock] && ![dict exists $branched $root]} {
      # a late unit with no delay of its own to give up gets a branch from the port, built as
      # the tree stage builds one (build_branch), which later rounds time
      lassign [[$root getInst] getLocation] x y
      $root disconnect
      build_branch grt_[dict size $branched] $root $x $y 1
      dict set branched $root 1
      dict set last_change $root -1
      incr earlier
    }
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_tuning_$round.rpt
  estimate_parasitics -global_routing
  set units [clock_tune_units]
  utl::info FLW 963 [format "clock tuning round %d: target %.1f ps, %d units made later, %d earlier, %d with a branch of their own" $round $target $later $earlier [dict size $branched]]
  clock_tune_report $units "round $round"
  if {$later == 0 && $earlier == 0} {
    break
  }
}

# the tree stage's database is judged on placement estimates again
estimate_parasitics -placement
