# Stages 1 and 2 of the core reset feed the seven handshake gates, u_desc_ready_gate and
# u_cpl_valid_gate beside the west pins and the five AXI gates beside the south pins. Placement
# leaves the two flops where their other loads and the scan chain pull them, which can be far from
# the gates, and the stage 1 net then runs some hundreds of micrometres through the channels, so
# the handshake outputs miss setup.
# When a path from either stage misses setup, both flops and the inverters behind them move beside
# the gates, and the buffers behind them come out so that the repairs that follow buffer those nets
# again from the new place. The step runs at the end of global route (global_route_post.tcl) and
# again in the ECO stage, and the caller legalizes the moved cells (::eco_moved_cells).

set reset_block [ord::get_db_block]
set reset_dbu [$reset_block getDbUnitsPerMicron]
set reset_gate_names {u_desc_ready_gate u_cpl_valid_gate u_awvalid_gate u_wvalid_gate u_bready_gate
  u_arvalid_gate u_rready_gate}

proc eco_reset_driver {net} {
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

# a net whose pins change here loses its extracted record (see eco_clock_unannotate)
proc eco_reset_unannotate {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [string match *_eco [$net getName]]} {
    return
  }
  $net rename [$net getName]_eco
}

# the two stage flops, found by name
# Any other count is an error, since the step cannot judge them.
set reset_stages {}
foreach stage {1 2} {
  set found {}
  foreach inst [$reset_block getInsts] {
    if {[string match core_rst_stage${stage}_n* [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 970 "core reset stage $stage: [llength $found] flops named core_rst_stage${stage}_n*, not one"
  }
  lappend reset_stages [lindex $found 0]
}
set reset_gates {}
foreach name $reset_gate_names {
  set gate [$reset_block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 971 "handshake gate $name is not in the design"
  }
  lappend reset_gates $gate
}

set reset_worst 1e9
foreach flop $reset_stages {
  foreach path [find_timing_paths -path_delay max -from [get_pins [$flop getName]/CLK] -group_path_count 1] {
    set reset_worst [expr {min($reset_worst, [get_property $path slack])}]
  }
}
if {$reset_worst == 1e9} {
  utl::error FLW 972 "no timed path from the core reset stages"
}

if {$reset_worst >= 0} {
  utl::info FLW 973 [format "core reset stages meet setup (%.1f ps): not moved" $reset_worst]
} else {
  # target, the placed cell location whose farthest handshake gate is nearest
  set gate_points {}
  foreach gate $reset_gates {
    lappend gate_points [$gate getLocation]
  }
  set best {}
  set best_reach 1e18
  foreach inst [$reset_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    set reach 0
    foreach point $gate_points {
      lassign $point gx gy
      set reach [expr {max($reach, abs($x - $gx) + abs($y - $gy))}]
    }
    if {$reach < $best_reach} {
      set best_reach $reach
      set best [list $x $y]
    }
  }
  lassign $best tx ty

  # register leaf for the new place
  # The flops join the ungated core_clk leaf nearest the new place whose arrival at SS is within
  # ECO_RESET_LEAF_WINDOW of theirs before the move. A copy of their own leaf would hang on its
  # input net, which stays at the old place, and the wire back would make them late.
  set leaf_window [expr {[info exists ::env(ECO_RESET_LEAF_WINDOW)] ? $::env(ECO_RESET_LEAF_WINDOW) : 20.0}]
  set stage_arrival [get_property [get_pins [[lindex $reset_stages 0] getName]/CLK] arrival_max_rise]
  set leaf_net {}
  set leaf_distance 1e18
  foreach net [$reset_block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [eco_reset_driver $net]
    if {$driver eq {} || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
    if {$registers == 0} {
      continue
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $tx) + abs($dy - $ty)}]
    if {$distance >= $leaf_distance} {
      continue
    }
    set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
    if {$arrival eq "" || abs($arrival - $stage_arrival) > $leaf_window} {
      continue
    }
    # ungated, with buffers alone back to the core_clk port
    set up $net
    set ungated 0
    for {set level 0} {$level < 64} {incr level} {
      if {[llength [$up getBTerms]] > 0} {
        set ungated [expr {[lsearch -exact [lmap bterm [$up getBTerms] {$bterm getName}] core_clk] >= 0}]
        break
      }
      set up_driver [eco_reset_driver $up]
      if {$up_driver eq {} || ![regexp {^(BUF|HB)} [[$up_driver getMaster] getName]] || [$up_driver findITerm A] eq "NULL"} {
        break
      }
      set up [[$up_driver findITerm A] getNet]
      if {$up eq "NULL"} {
        break
      }
    }
    if {$ungated} {
      set leaf_net $net
      set leaf_distance $distance
    }
  }
  if {$leaf_net eq {}} {
    utl::error FLW 974 [format "no ungated core_clk leaf within %.1f ps of the core reset stages' clock (%.1f ps)" $leaf_window $stage_arrival]
  }

  # trees behind both flops, buffers out and inverters moved
  set moved $reset_stages
  set removed 0
  set front {}
  foreach flop $reset_stages {
    foreach iterm [$flop getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend front [$iterm getNet]
      }
    }
  }
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    set again 1
    while {$again} {
      set again 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $name]} {
          set output [[$inst findITerm Y] getNet]
          if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
            continue
          }
          foreach load [$output getITerms] {
            if {[$load getInst] ne $inst} {
              $load disconnect
              $load connect $net
            }
          }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output
          incr removed
          set again 1
          break
        } elseif {[regexp {^INV} $name] && [lsearch -exact $moved $inst] < 0} {
          lappend moved $inst
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend front $output
          }
        }
      }
    }
    eco_reset_unannotate $net
  }
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      eco_reset_unannotate [$iterm getNet]
    }
    $inst setLocation $tx $ty
    $inst setPlacementStatus PLACED
    lappend ::eco_moved_cells [$inst getName]
  }

  foreach flop $reset_stages {
    set clock [$flop findITerm CLK]
    set old_net [$clock getNet]
    set driver [eco_reset_driver $old_net]
    $clock disconnect
    $clock connect $leaf_net
    eco_reset_unannotate $old_net
    # a leaf left without loads goes
    if {$driver ne {} && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      eco_reset_unannotate $input
    }
  }
  set leaf_name [$leaf_net getName]
  eco_reset_unannotate $leaf_net
  utl::info FLW 975 [format "core reset stages at %.1f ps: %d cells moved to %.1f %.1f (farthest gate %.1f um), %d buffers taken out, clocked from %s (%.1f um away)" \
    $reset_worst [llength $moved] [expr {$tx / double($reset_dbu)}] [expr {$ty / double($reset_dbu)}] \
    [expr {$best_reach / double($reset_dbu)}] $removed $leaf_name [expr {$leaf_distance / double($reset_dbu)}]]
  eco_read_extracted
}
