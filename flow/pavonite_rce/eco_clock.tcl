# The tree stage tunes each register group on placement estimates, and on the extracted wires the
# groups below the long-wire repeaters can come last, behind tuning buffers that only the
# estimates call for. Such a group sets the flat clock window and the port skew, and the hold
# buffers that its lateness takes at the ports cost setup. The steps below work on the extracted
# arrivals.

set clock_block [ord::get_db_block]

# the core reset stages first (flow/pavonite_rce/eco_reset_stages.tcl), so that the steps below
# judge the clock of any that it moves
source [file join [file dirname [info script]] eco_reset_stages.tcl]

# how far a group may end after the top registers' mean, in ps at FF on the early arrivals
# The partitions' earliest sinks are about 50 ps before that mean at FF, so 35 ps keeps the flat
# window under 100 ps with 15 ps to spare.
set clock_late_limit [expr {[info exists ::env(ECO_CLOCK_LATE)] ? $::env(ECO_CLOCK_LATE) : 35.0}]
# the same bound in ps at SS on the late arrivals
# A bound at FF alone leaves a late tail at SS, where the earliest sinks (the accumulator SRAMs of
# the partitions) are also some 50 ps before the top registers. 40 ps after the mean keeps the
# slow window near 90 ps.
set clock_late_limit_slow [expr {[info exists ::env(ECO_CLOCK_LATE_SLOW)] ? $::env(ECO_CLOCK_LATE_SLOW) : 40.0}]
# how far a group may come before the mean, in ps at either corner
set clock_early_limit [expr {[info exists ::env(ECO_CLOCK_EARLY)] ? $::env(ECO_CLOCK_EARLY) : 35.0}]
# clock slew in ps at SS above which a leaf net is split
# The slew of these leaves is the wire's and changes little with the corner, and the limit at TT
# is 60 ps.
set clock_split_slew [expr {[info exists ::env(ECO_CLOCK_SPLIT_SLEW)] ? $::env(ECO_CLOCK_SPLIT_SLEW) : 55.0}]

# A net whose pins change here keeps its old record in the extracted wires, and that record read
# back leaves the new pins without wire, so the step would read them early and take out hold
# buffers that the registers still need. Such a net is renamed so that the record does not match
# it, and eco_clock_refresh gives it its placement estimate until the next extraction. Port nets
# keep their names.
proc eco_clock_unannotate {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [string match *_eco [$net getName]]} {
    return
  }
  $net rename [$net getName]_eco
}

# the extracted wires read again, the nets renamed here on their placement estimate
# (eco_read_extracted in flow/common/eco.tcl)
proc eco_clock_refresh {} {
  eco_read_extracted
}

proc eco_clock_driver {net} {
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

# the clock input of a tree cell: A of a buffer or inverter, CLK of a clock gate
proc eco_clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return {}
}

# a pin's arrival: max at SS (late derate), min at FF (early derate), as the two corners are loaded
proc eco_arrivals {pin} {
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# buffer removal, its loads joining its input net
proc eco_remove_buffer {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  eco_clock_unannotate $input
  return 1
}

# register groups: the top's registers below each leaf driver, each as its database and timer pin
# Steps 0 to 2 balance core_clk, whose groups set the flat window and the port skew; the leaf split
# of step 3 takes the registers of every clock (CLOCKS all).
proc eco_clock_groups {{clocks core_clk}} {
  set groups {}
  if {$clocks eq "all"} {
    set clocks [all_clocks]
  }
  foreach pin [all_registers -edge_triggered -clock $clocks -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    set leaf [eco_clock_driver [$iterm getNet]]
    if {$leaf eq {}} {
      continue
    }
    dict lappend groups [$leaf getName] [list $iterm $pin]
  }
  return $groups
}

proc eco_clock_chain {leaf} {
  set chain {}
  set inst [[ord::get_db_block] findInst $leaf]
  while {$inst ne {}} {
    lappend chain [$inst getName]
    set input [eco_clock_input $inst]
    if {$input eq {}} {
      break
    }
    set inst [eco_clock_driver [$input getNet]]
  }
  return $chain
}

proc eco_clock_summary {label} {
  set slow {}
  set fast {}
  foreach {leaf sinks} [eco_clock_groups] {
    foreach sink $sinks {
      lassign [eco_arrivals [lindex $sink 1]] s f
      lappend slow $s
      lappend fast $f
    }
  }
  set slow [lsort -real $slow]
  set fast [lsort -real $fast]
  set mean_slow [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
  set mean_fast [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
  utl::info FLW 940 [format "clock %s: %d top registers, SS late %.1f to %.1f ps (mean %.1f), FF early %.1f to %.1f ps (mean %.1f)" \
    $label [llength $slow] [lindex $slow 0] [lindex $slow end] $mean_slow [lindex $fast 0] [lindex $fast end] $mean_fast]
  return [list $mean_slow $mean_fast]
}

eco_clock_summary before

# 0. tree buffers off detours
# A tree buffer whose one load is another buffer, placed well off the way from its own driver to
# that load, moves to the middle of that way, because the detour's wire delays every group below
# it. The delay chains of the tree stage (delaybuf_*, clktune_*) stay where they are, since their
# wire is part of the delay that the stage set. The cells moved here are legalized with the new
# cells (::eco_moved_cells).
set clock_detour [expr {[info exists ::env(ECO_CLOCK_DETOUR)] ? $::env(ECO_CLOCK_DETOUR) : 40.0}]
proc eco_clock_group_late {} {
  set late {}
  foreach {leaf sinks} [eco_clock_groups] {
    set hi -1e9
    foreach sink $sinks {
      set hi [expr {max($hi, [get_property [lindex $sink 1] arrival_max_rise])}]
    }
    dict set late $leaf $hi
  }
  return $late
}
set detour_before [eco_clock_group_late]
set detour_start [llength $::eco_moved_cells]
foreach net [$clock_block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [eco_clock_driver $net]
  if {$driver eq {} || [[$driver getMaster] isBlock] || ![regexp {^BUF} [[$driver getMaster] getName]]
      || [regexp {^(delaybuf|clktune)_} [$driver getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    continue
  }
  set upstream [eco_clock_driver [[$driver findITerm A] getNet]]
  if {$upstream eq {} || [[$upstream getMaster] isBlock]} {
    continue
  }
  set load [lindex $loads 0]
  lassign [$upstream getLocation] ux uy
  lassign [$driver getLocation] dx dy
  lassign [$load getLocation] lx ly
  set dbu [[$clock_block getTech] getDbUnitsPerMicron]
  set way [expr {(abs($dx - $ux) + abs($dy - $uy) + abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
  set direct [expr {(abs($lx - $ux) + abs($ly - $uy)) / double($dbu)}]
  if {$way - $direct <= $clock_detour} {
    continue
  }
  set mx [expr {($ux + $lx) / 2}]
  set my [expr {($uy + $ly) / 2}]
  $driver setLocation $mx $my
  lappend ::eco_moved_cells [$driver getName]
  eco_clock_unannotate $net
  eco_clock_unannotate [[$driver findITerm A] getNet]
  utl::info FLW 952 [format "%s moved from %.1f %.1f to %.1f %.1f, %.1f um of detour between %s and %s" \
    [$driver getName] [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [expr {$mx / double($dbu)}] \
    [expr {$my / double($dbu)}] [expr {$way - $direct}] [$upstream getName] [$load getName]]
}
set detour_moves [expr {[llength $::eco_moved_cells] - $detour_start}]
utl::info FLW 953 "$detour_moves tree buffers moved off detours"
# The groups that the moves bring earlier lose the hold buffers in front of their registers in
# step 2, as the groups that lose tuning buffers do. Those buffers were sized for the later clock,
# and the paths from the ports into them would miss setup by as much as the clock moved.
set detour_groups {}
if {$detour_moves > 0} {
  eco_clock_refresh
  eco_clock_summary moved
  dict for {leaf late} [eco_clock_group_late] {
    if {[dict exists $detour_before $leaf] && $late < [dict get $detour_before $leaf] - 5.0} {
      lappend detour_groups $leaf
    }
  }
  utl::info FLW 954 "[llength $detour_groups] register groups more than 5 ps earlier at SS after the moves"
}
lassign [eco_clock_summary "before tuning"] clock_mean_slow clock_mean_fast

# 1. tuning buffers out of the late groups
# Nearest the leaf first, the tuning buffers of a group that is late at either corner come out
# while the groups below them stay within the early bound. The tree stage's tuning cells are its
# delay chains (clktune_*), the buffers that its global route step adds (clkgrt_*, BUFx4f) and the
# BUFx4f delay buffers at the foot of each branch that it builds from the port (clkbranch_*). The
# BUFx12f drivers along a branch stay.
proc eco_clock_is_tune {name} {
  if {[regexp {^(clktune|clkgrt)_} $name]} {
    return 1
  }
  if {[string match clkbranch_* $name]} {
    set inst [[ord::get_db_block] findInst $name]
    return [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq "BUFx4f_ASAP7_75t_L"}]
  }
  return 0
}
set clock_groups [eco_clock_groups]
set group_late {}
set group_early {}
set tune_below {}
set tune_delay {}
set group_tunes {}
dict for {leaf sinks} $clock_groups {
  set lo_s 1e9
  set lo_f 1e9
  set hi_f -1e9
  set hi_s -1e9
  foreach sink $sinks {
    lassign [eco_arrivals [lindex $sink 1]] s f
    set lo_s [expr {min($lo_s, $s)}]
    set lo_f [expr {min($lo_f, $f)}]
    set hi_f [expr {max($hi_f, $f)}]
    set hi_s [expr {max($hi_s, $s)}]
  }
  dict set group_late $leaf [list $hi_s $hi_f]
  dict set group_early $leaf [list $lo_s $lo_f]
  set tunes {}
  foreach name [eco_clock_chain $leaf] {
    if {[eco_clock_is_tune $name]} {
      lappend tunes $name
      dict lappend tune_below $name $leaf
      if {![dict exists $tune_delay $name]} {
        lassign [eco_arrivals [get_pins $name/A]] a_s a_f
        lassign [eco_arrivals [get_pins $name/Y]] y_s y_f
        dict set tune_delay $name [list [expr {$y_s - $a_s}] [expr {$y_f - $a_f}]]
      }
    }
  }
  dict set group_tunes $leaf $tunes
}
set late_bound [expr {$clock_mean_fast + 0.95 * $clock_late_limit}]
set late_bound_slow [expr {$clock_mean_slow + 0.95 * $clock_late_limit_slow}]
# how far a group ends past the nearer of its two bounds' reach, in ps; above 0 it is late
proc eco_clock_excess {late bound_slow bound_fast} {
  lassign $late hi_s hi_f
  return [expr {max($hi_s - $bound_slow, $hi_f - $bound_fast)}]
}
set early_bound_fast [expr {$clock_mean_fast - 0.95 * $clock_early_limit}]
set early_bound_slow [expr {$clock_mean_slow - 1.05 * $clock_early_limit}]
set removed_tunes {}
set kept_shared {}
set moved_groups $detour_groups
set late_order [lsort -real -decreasing -index 1 [lmap leaf [dict keys $group_late] {list $leaf [eco_clock_excess [dict get $group_late $leaf] $late_bound_slow $late_bound]}]]
foreach leaf [lmap pair $late_order {lindex $pair 0}] {
  foreach tune [dict get $group_tunes $leaf] {
    if {[eco_clock_excess [dict get $group_late $leaf] $late_bound_slow $late_bound] <= 0} {
      break
    }
    if {$tune in $removed_tunes || $tune in $kept_shared} {
      continue
    }
    # A tuning buffer fed by a net with other loads stays, because taken out it puts the leaf's
    # larger input and its own wire on that shared net, whose delay and slew then grow, so the
    # leaf can come later, not earlier. The placement estimate of such a net is far from its
    # extracted delay, so neither reading judges the removal well. A branch's delay buffer is the
    # exception. It hangs on the branch root's net beside the port, which every branch shares, and
    # taken out it leaves that net the input of the branch's first driver instead.
    set tune_input [[[$clock_block findInst $tune] findITerm A] getNet]
    if {![string match clkbranch_* $tune]
        && [llength [$tune_input getITerms]] + [llength [$tune_input getBTerms]] > 2} {
      lappend kept_shared $tune
      continue
    }
    lassign [dict get $tune_delay $tune] d_s d_f
    set allowed 1
    foreach below [dict get $tune_below $tune] {
      lassign [dict get $group_early $below] lo_s lo_f
      if {$lo_s - $d_s < $early_bound_slow || $lo_f - $d_f < $early_bound_fast} {
        set allowed 0
        break
      }
    }
    if {!$allowed} {
      continue
    }
    lappend removed_tunes $tune
    foreach below [dict get $tune_below $tune] {
      lassign [dict get $group_early $below] lo_s lo_f
      dict set group_early $below [list [expr {$lo_s - $d_s}] [expr {$lo_f - $d_f}]]
      lassign [dict get $group_late $below] hi_s hi_f
      dict set group_late $below [list [expr {$hi_s - $d_s}] [expr {$hi_f - $d_f}]]
      if {$below ni $moved_groups} {
        lappend moved_groups $below
      }
    }
  }
  if {[eco_clock_excess [dict get $group_late $leaf] $late_bound_slow $late_bound] > 0} {
    lassign [dict get $group_late $leaf] hi_s hi_f
    utl::warn FLW 941 [format "clock group %s stays %.1f ps after the mean at SS and %.1f ps at FF" $leaf \
      [expr {$hi_s - $clock_mean_slow}] [expr {$hi_f - $clock_mean_fast}]]
  }
}
foreach tune $removed_tunes {
  eco_remove_buffer [$clock_block findInst $tune]
}
utl::info FLW 942 "[llength $removed_tunes] tuning buffers taken out above [llength $moved_groups] late groups: $removed_tunes"
utl::info FLW 947 "[llength $kept_shared] tuning buffers of late groups kept, each fed by a net with other loads: $kept_shared"

# 2. hold buffers out of the moved groups
# Walked back from each D pin through single-load buffers, those that the repairs named hold* come
# out, since they were sized for the later clock. The hold repair of this stage puts back what the
# new clock needs.
set removed_holds 0
foreach leaf $moved_groups {
  foreach sink [dict get $clock_groups $leaf] {
    set pin [[[lindex $sink 0] getInst] findITerm D]
    if {$pin eq "NULL"} {
      continue
    }
    for {set step 0} {$step < 24} {incr step} {
      set net [$pin getNet]
      set driver [eco_clock_driver $net]
      if {$driver eq {} || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0
          || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set upstream [$driver findITerm A]
      if {[string match hold* [$driver getName]]} {
        if {![eco_remove_buffer $driver]} {
          break
        }
        incr removed_holds
      } else {
        set pin $upstream
      }
    }
  }
}
utl::info FLW 943 "$removed_holds hold buffers taken out in front of the registers of the [llength $moved_groups] moved groups"

# 3. leaf nets split
# A leaf net over the slew limit at SS, of any clock, gets a copy of its driver beside the half of
# its registers that holds the one farthest from the driver. The builder's dummy loads (clkload*)
# stay on the driver. The split repeats, each round on the renewed estimates of the nets that it
# changed, until no leaf is over the limit or ECO_CLOCK_SPLIT_ROUNDS rounds have run.
set clock_split_rounds [expr {[info exists ::env(ECO_CLOCK_SPLIT_ROUNDS)] ? $::env(ECO_CLOCK_SPLIT_ROUNDS) : 3}]
set split 0
for {set round 1} {$round <= $clock_split_rounds} {incr round} {
  eco_clock_refresh
  set round_split 0
  foreach {leaf sinks} [eco_clock_groups all] {
    set worst 0.0
    foreach sink $sinks {
      set worst [expr {max($worst, [get_property [lindex $sink 1] slew_max])}]
    }
    if {$worst <= $clock_split_slew} {
      continue
    }
    set driver [$clock_block findInst $leaf]
    set input [eco_clock_input $driver]
    if {$input eq {} || [$input getMTerm] eq "NULL" || [[$input getMTerm] getName] ne "A"} {
      utl::warn FLW 944 [format "leaf %s at %.1f ps of clock slew is not driven by a buffer; not split" $leaf $worst]
      continue
    }
    set output [[$driver findITerm Y] getNet]
    lassign [$driver getLocation] dx dy
    set loads {}
    foreach iterm [$output getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $driver && ![string match clkload* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend loads [list $iterm $x $y [expr {abs($x - $dx) + abs($y - $dy)}]]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set farthest [lindex [lsort -integer -decreasing -index 3 $loads] 0]
    if {[llength $loads] == 1} {
      set far $loads
    } else {
      set xs [lmap s $loads {lindex $s 1}]
      set ys [lmap s $loads {lindex $s 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set ordered [lsort -integer -index $axis $loads]
      set half [expr {[llength $ordered] / 2}]
      set low [lrange $ordered 0 [expr {$half - 1}]]
      set far [expr {$farthest in $low ? $low : [lrange $ordered $half end]}]
    }
    set name [expr {$round == 1 ? "${leaf}_split" : "${leaf}_split$round"}]
    set copy [odb::dbInst_create $clock_block [$driver getMaster] $name]
    if {$copy eq "NULL"} {
      utl::error FLW 955 "leaf copy $name could not be created"
    }
    set net [odb::dbNet_create $clock_block ${name}_net]
    $net setSigType CLOCK
    [$copy findITerm A] connect [$input getNet]
    [$copy findITerm Y] connect $net
    eco_clock_unannotate [$input getNet]
    eco_clock_unannotate $output
    set sx 0
    set sy 0
    foreach sink $far {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sx $x
      incr sy $y
    }
    $copy setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
    $copy setPlacementStatus PLACED
    incr round_split
    utl::info FLW 945 [format "round %d: leaf %s at %.1f ps of clock slew split: %d of %d registers to %s" $round $leaf \
      $worst [llength $far] [llength $loads] $name]
  }
  incr split $round_split
  if {$round_split == 0} {
    break
  }
}
utl::info FLW 946 "$split leaf nets split"

eco_clock_refresh
eco_clock_summary after
report_checks -path_delay max -group_path_count 3 -digits 1
report_worst_slack -min -digits 1
