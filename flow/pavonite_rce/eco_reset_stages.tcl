# Stages 1 and 2 of the core reset feed the seven handshake gates, u_desc_ready_gate and
# u_cpl_valid_gate beside the west pins and the five AXI gates beside the south pins. Placement
# leaves the two flops where their other loads and the scan chain pull them, which can be far from
# the gates, and the stage 1 net then runs some hundreds of micrometres through the channels, so
# the handshake outputs miss setup.
# When a path from either stage misses setup, both flops and the inverters behind them move beside
# the gates, and the buffers behind them come out so that the repairs of the ECO buffer those nets
# again from the new place. The moved cells are legalized with the ECO's new cells
# (::eco_moved_cells).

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

  # one leaf beside them, on stage 1's leaf input net
  # A copy of stage 1's leaf clocks both flops, so that the clock steps that follow judge their
  # arrival.
  set first_clock [[lindex $reset_stages 0] findITerm CLK]
  set old_leaf [eco_reset_driver [$first_clock getNet]]
  if {$old_leaf eq {} || [$old_leaf findITerm A] eq "NULL"} {
    utl::error FLW 974 "stage 1's clock is not driven by a buffer"
  }
  set leaf_input [[$old_leaf findITerm A] getNet]
  set leaf [odb::dbInst_create $reset_block [$old_leaf getMaster] core_rst_stage_leaf]
  set leaf_net [odb::dbNet_create $reset_block core_rst_stage_leaf_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $leaf_input
  [$leaf findITerm Y] connect $leaf_net
  eco_reset_unannotate $leaf_input
  $leaf setLocation $tx $ty
  $leaf setPlacementStatus PLACED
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
  utl::info FLW 975 [format "core reset stages at %.1f ps: %d cells moved to %.1f %.1f (farthest gate %.1f um), %d buffers taken out, leaf %s on %s" \
    $reset_worst [llength $moved] [expr {$tx / double($reset_dbu)}] [expr {$ty / double($reset_dbu)}] \
    [expr {$best_reach / double($reset_dbu)}] $removed [$leaf getName] [$leaf_input getName]]
  eco_read_extracted
}
