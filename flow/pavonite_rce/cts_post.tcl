set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the tree as the builder left it, for its own analysis
write_db $::env(RESULTS_DIR)/4_0_built.odb

set ::clock_tree_built 1
source $::env(BACKEND_SDC)

# double spacing for the clock wires, before any arrival is read
if {[$block findNonDefaultRule clock_spacing] eq "NULL"} {
  create_ndr -name clock_spacing -spacing {M5:0.048 M6:0.064}
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    assign_ndr -ndr clock_spacing -net [$net getName]
  }
}

# the cell that drives a net, or nothing for the port
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  assign_ndr -ndr clock_spacing -net $name
  return $net
}

proc pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# The top's registers in groups: those below one clock gate, or below one leaf buffer where no
# gate is. Each group is keyed by its root pin, the gate's CLK or the leaf's A.
proc register_groups {} {
  set groups {}
  foreach pin [all_registers -edge_triggered -clock core_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set root $iterm
    set inst [clock_driver [$iterm getNet]]
    if {$inst ne {}} {
      set root [$inst findITerm A]
    }
    while {$inst ne {}} {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set root [$inst findITerm CLK]
        break
      }
      set inst [clock_driver [[$inst findITerm A] getNet]]
    }
    dict lappend groups $root [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc spread {groups} {
  set arrivals [lsort -real [concat {*}[dict values $groups]]]
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  return [list [lindex $arrivals 0] [lindex $arrivals end] $mean [lindex $arrivals [expr {$count * 4 / 5}]]]
}

# long leaf wires
# The builder clusters the registers below a clock gate into one leaf even when a few of them lie
# far from the rest, and those few then come late and with a slow edge. It can also leave a whole
# leaf of a gated clock far from its registers: the leaves of the descriptor queue's head gate
# stand in the channel west of the queue's SRAM and clock registers along its east edge, some
# 90 um of wire away. A register farther than 40 um from the buffer that clocks it gets a copy of
# that buffer beside it, fed from the same net, so its level is kept. Every buffer of the tree
# that clocks registers counts, whatever its name: the builder names a leaf of a gated clock after
# its level (clkbuf_4_15__f_...), not clkbuf_leaf_*.
set leaf_reach [expr {40.0 * $dbu}]
set split 0
set moved_leaves 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} {
    continue
  }
  set leaf_net [[$inst findITerm Y] getNet]
  if {$leaf_net eq "NULL" || [$leaf_net getSigType] ne "CLOCK"} {
    continue
  }
  lassign [$inst getLocation] leaf_x leaf_y
  set far {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || ![[$sink getMaster] isSequential]} {
      continue
    }
    lassign [$sink getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $leaf_reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $far]}]
  set y [expr {$y / [llength $far]}]
  # A buffer all of whose loads are far, the builder's dummy loads aside, moves with its dummies
  # to their mean location, since a copy would leave it driving nothing. With its registers on
  # opposite sides that place is beside none of them; the ECO stage's leaf split then mends the
  # leaf if its slew is over (flow/pavonite_rce/eco_clock.tcl, step 3).
  set near_loads 0
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $far && ![string match clkload* [[$iterm getInst] getName]]} {
      incr near_loads
    }
  }
  if {$near_loads == 0} {
    foreach iterm [$leaf_net getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        [$iterm getInst] setLocation $x $y
      }
    }
    $inst setLocation $x $y
    incr moved_leaves
    continue
  }
  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_near_$split]
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  set net [clock_net [$inst getName]_near_$split]
  [$copy findITerm Y] connect $net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr split
}
utl::info FLW 945 "$split leaf buffers copied beside registers more than 40 um away, $moved_leaves moved beside them"

# branches
# Each partition and each SRAM clock pin gets a branch of its own, with BUFx12f drivers no more
# than 80 um apart on the line from the core_clk port behind BUFx4f delay buffers that start at
# the port end. One BUFx24 at the port feeds them all, so that they load the port and one another
# the same whatever their length. The delay buffers stand 3 um apart along the branch, because
# stacked close to the port they crowd it, and legalization then moves a rebuilt branch's arrival
# so far that the branches never settle.
set ::branch_driver [$db findMaster BUFx12f_ASAP7_75t_L]
set ::branch_delay [$db findMaster BUFx4f_ASAP7_75t_L]
set port_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set ::port_x [expr {([[$port_pin getBBox] xMin] + [[$port_pin getBBox] xMax]) / 2}]
set ::port_y [expr {([[$port_pin getBBox] yMin] + [[$port_pin getBBox] yMax]) / 2}]
set port_net [[$block findBTerm core_clk] getNet]
set branch_root [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clkbranch_root]
[$branch_root findITerm A] connect $port_net
set ::branch_net [clock_net clkbranch_root]
[$branch_root findITerm Y] connect $::branch_net
$branch_root setLocation [expr {int($::port_x)}] [expr {int($::port_y + 2 * $dbu)}]
$branch_root setPlacementStatus PLACED

proc build_branch {name load x y delays} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[string match clkbranch_${name}_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[string match clkbranch_${name}_* [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
  set length [expr {abs($x - $::port_x) + abs($y - $::port_y)}]
  set drivers [expr {max(1, int(ceil($length / (80.0 * $dbu))))}]
  set masters [concat [lrepeat $delays $::branch_delay] [lrepeat $drivers $::branch_driver]]
  set net $::branch_net
  set step 0
  foreach master $masters {
    set inst [odb::dbInst_create $block $master clkbranch_${name}_$step]
    [$inst findITerm A] connect $net
    set net [clock_net clkbranch_${name}_$step]
    [$inst findITerm Y] connect $net
    if {$step < $delays} {
      # delay buffers 3 um apart along the branch from the port, within its first half
      set fraction [expr {min(0.5 * ($step + 1) / $delays, 3.0 * $dbu * ($step + 1) / max($length, 1.0))}]
    } else {
      set fraction [expr {double($step - $delays + 1) / $drivers}]
    }
    $inst setLocation [expr {int($::port_x + ($x - $::port_x) * $fraction)}] [expr {int($::port_y + ($y - $::port_y) * $fraction)}]
    $inst setPlacementStatus PLACED
    incr step
  }
  $load connect $net
}

# the spot for a branch's last buffer, just outside the macro's edge that holds the pin
proc pin_spot {pin} {
  lassign [$pin getAvgXY] found x y
  set outline [[$pin getInst] getBBox]
  if {$x > ([$outline xMin] + [$outline xMax]) / 2} {
    set x [expr {int($x) + 1000}]
  } else {
    set x [expr {int($x) - 3000}]
  }
  return [list $x [expr {int($y)}]]
}

set branches {}
foreach pin [concat $::partition_clock_pins $::sram_clock_pins] {
  set inst [$pin getInst]
  set name [string map {. _} [$inst getName]]
  lassign [pin_spot $pin] x y
  set offset [expr {[string match fakeram* [[$inst getMaster] getName]] ? 35.0 : $::env(CHANNEL_CLOCK_LATENCY)}]
  dict set branches $name [dict create load $pin x $x y $y delays 1 offset $offset]
  build_branch $name $pin $x $y 1
}
detailed_placement
estimate_parasitics -placement

# A partition's registers are clocked CHANNEL_CLOCK_LATENCY after its clock pin, and an SRAM is
# clocked 35 ps ahead of the registers, which gives its inputs their 50 ps of hold without hold
# buffers. The shortest branches set the earliest mean that the top's registers can have.
set latency $::env(CHANNEL_CLOCK_LATENCY)
proc branch_target {branch mean} {
  return [expr {$mean - [dict get $branch offset]}]
}
set earliest 0.0
dict for {name branch} $branches {
  set arrival [pin_arrival [dict get $branch load]]
  set earliest [expr {max($earliest, $arrival + [dict get $branch offset])}]
}

# tree tuning
# The builder balances the clock gates and the free leaves only coarsely, though the registers
# below each root stay close together. Each group is brought to one target, the 80th percentile
# of all arrivals or the earliest mean that the branches allow, whichever is later. An early group
# gets BUFx4f delay buffers ahead of its root. A late one, mostly a leaf that the builder reached
# over 100 um of wire, which hardly speeds up at FF, gets a branch of its own from the port like a
# partition, because feeding it from a net higher up the builder's tree loads the upper nets and
# slows every group below them. A group that would undo its last change while within 22 ps of the
# target keeps it, since one delay buffer more or less can swing many groups to and fro in every
# round.
set ::tune_master [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_roots {}
set ::tune_count 0

proc add_delays {root count} {
  global tune_master tune_count
  set inst [$root getInst]
  lassign [$inst getLocation] x y
  set net [$root getNet]
  $root disconnect
  for {set k 0} {$k < $count} {incr k} {
    set buffer [odb::dbInst_create [ord::get_db_block] $tune_master clktune_$tune_count]
    [$buffer findITerm A] connect $net
    set net [clock_net clktune_$tune_count]
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr tune_count
  }
  $root connect $net
}

# takes out up to count delay buffers just above the root, and says how many it took
proc remove_delays {root count} {
  set removed 0
  while {$removed < $count} {
    set driver [clock_driver [$root getNet]]
    if {$driver eq {} || ![string match clktune_* [$driver getName]]} {
      break
    }
    set net [$root getNet]
    $root disconnect
    $root connect [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

set groups [register_groups]
lassign [spread $groups] low high mean target
set target [expr {max($target, $earliest)}]
utl::info FLW 934 "registers from the builder: [format %.1f $low] to [format %.1f $high] ps, mean [format %.1f $mean] ps; target [format %.1f $target] ps (branches allow [format %.1f $earliest] ps)"
set step 15.0
set last_change {}
for {set round 0} {$round < 6} {incr round} {
  set delayed 0
  set fed 0
  dict for {root values} $groups {
    if {[dict exists $branch_roots $root]} {
      continue
    }
    set error [expr {$target - [tcl::mathop::+ {*}$values] / [llength $values]}]
    set count [expr {int(round($error / $step))}]
    if {[dict exists $last_change $root] && $count * [dict get $last_change $root] < 0 && abs($error) < 1.5 * $step} {
      set count 0
    }
    if {$count != 0} {
      dict set last_change $root $count
    }
    if {$count > 0} {
      add_delays $root $count
      incr delayed
    } elseif {$count < 0 && [remove_delays $root [expr {-$count}]] > 0} {
      incr delayed
    } elseif {$error < -12.0 && $round == 0} {
      # a branch of its own from the port, timed with the others below
      set name group_$fed
      lassign [[$root getInst] getLocation] x y
      set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [pin_arrival $root]}]
      $root disconnect
      dict set branches $name [dict create load $root x $x y $y delays 1 offset $offset group $root]
      build_branch $name $root $x $y 1
      dict set branch_roots $root 1
      incr fed
    }
  }
  detailed_placement
  estimate_parasitics -placement
  set groups [register_groups]
  lassign [spread $groups] low high mean

  # the new branches load the port buffer, so the partitions' shortest branches may now allow
  # only a later mean
  if {$round == 0} {
    dict for {name branch} $branches {
      if {![string match group_* $name]} {
        set target [expr {max($target, [pin_arrival [dict get $branch load]] + [dict get $branch offset])}]
      }
    }
  }
  utl::info FLW 938 "tuning round $round: $delayed groups delayed, $fed given a branch; registers [format %.1f $low] to [format %.1f $high] ps, mean [format %.1f $mean] ps"
  if {$delayed == 0 && $fed == 0} {
    break
  }
}

# each branch to its target, each with the delay per buffer that its last change showed
# A group's branch is judged by its registers, because a leaf fed from a strong branch instead of
# a long net of the builder's loses most of its own delay, and timed by the leaf's input its
# registers would come about 100 ps early.
proc branch_arrival {branch groups} {
  if {[dict exists $branch group] && [dict exists $groups [dict get $branch group]]} {
    set values [dict get $groups [dict get $branch group]]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values] - [dict get $branch offset]}]
  }
  return [pin_arrival [dict get $branch load]]
}
set groups [register_groups]
for {set round 0} {$round < 16} {incr round} {
  set settled 1
  set changed 0
  set worst 0.0
  dict for {name branch} $branches {
    set arrival [branch_arrival $branch $groups]
    set worst [expr {max($worst, abs([branch_target $branch $mean] - $arrival))}]
    set slope $step
    if {[dict exists $branch last] && [lindex [dict get $branch last] 0] != [dict get $branch delays]} {
      lassign [dict get $branch last] last_delays last_arrival
      set slope [expr {min(30.0, max(10.0, ($arrival - $last_arrival) / ([dict get $branch delays] - $last_delays)))}]
    }
    set error [expr {[branch_target $branch $mean] - $arrival}]
    set delays [expr {max(1, [dict get $branch delays] + int(round($error / $slope)))}]
    # A branch within 10 ps of its target stays, and one that would undo its last change stays
    # unless it is more than 20 ps off, because legalizing a rebuilt branch moves its arrival by up
    # to 15 ps either way and branches would otherwise swing between two counts to the end. A
    # partition's branch sets the late end of the flat window for all of its registers, so it
    # stays only within 6 ps, or 12 ps against its last change.
    set settle 10.0
    set reverse 20.0
    if {[string match u_channel_* $name]} {
      set settle 6.0
      set reverse 12.0
    }
    if {abs($error) < $settle} {
      continue
    }
    if {[dict exists $branch last] && abs($error) < $reverse &&
        ($delays - [dict get $branch delays]) * ([dict get $branch delays] - [lindex [dict get $branch last] 0]) < 0} {
      continue
    }
    if {$delays == [dict get $branch delays]} {
      continue
    }
    set settled 0
    incr changed
    dict set branches $name last [list [dict get $branch delays] $arrival]
    dict set branches $name delays $delays
    build_branch $name [dict get $branch load] [dict get $branch x] [dict get $branch y] $delays
  }
  utl::info FLW 946 "branch round $round: $changed branches rebuilt, worst error [format %.1f $worst] ps, mean [format %.1f $mean] ps"
  if {$settled} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set groups [register_groups]
  lassign [spread $groups] low high mean
}
dict for {name branch} $branches {
  set arrival [branch_arrival $branch $groups]
  utl::info FLW 936 "$name clocked at [format %.1f $arrival] ps behind [dict get $branch delays] delay buffers, target [format %.1f [branch_target $branch $mean]] ps"
}

# port budgets from the built tree, read at the global level, whose port lists the hold
# requirement below takes
uplevel #0 [list source $::env(BACKEND_SDC)]
estimate_parasitics -placement
lassign [spread [register_groups]] low high mean
utl::info FLW 939 "registers [format %.1f $low] to [format %.1f $high] ps, mean [format %.1f $mean] ps, $::tune_count tuning buffers"

# the tree before repair, for its own analysis
write_db $::env(RESULTS_DIR)/4_0_tree.odb

# setup and hold repair
# The HB delay cells are freed for hold repair alone, because the platform bars every *xp* cell
# and BUFx2 buffers take three to four a path for the 10 to 25 ps that most hold paths lack at FF.
unset_dont_use [get_lib_cells */HB*]
# Hold is repaired here to the requirement that the ECO stage repairs to on the routed database,
# with the partitions' early cell delays derated to ECO_HOLD_BLOCK_DERATE and every input read
# ECO_HOLD_PORT_MARGIN earlier (ECO_HOLD_PORTS_TCL). Buffers placed here are wired by the full
# route, while hold buffers that the ECO stage places among the routed wires can cost its router
# thousands of violations. The constraints' own values come back before the stage writes its SDC.
# The SRAMs keep the constraints' own early derate of 0.90, which a restore to 0.95 would replace.
set hold_blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    lappend hold_blocks [get_cells [$inst getName]]
  }
}
if {[llength $hold_blocks] == 0} {
  error "FLW-0961: no partition instance for the hold requirement"
}
set_timing_derate -early -cell_delay $::env(ECO_HOLD_BLOCK_DERATE) $hold_blocks
source $::env(ECO_HOLD_PORTS_TCL)
eco_port_hold apply
utl::info FLW 961 "tree stage hold repair: early derate $::env(ECO_HOLD_BLOCK_DERATE) on [llength $hold_blocks] partition instances"
repair_timing_helper
set_timing_derate -early -cell_delay 0.95 $hold_blocks
eco_port_hold restore
detailed_placement
check_placement -verbose

# the tree on global route estimates
source [file join [file dirname [info script]] clock_grt.tcl]
