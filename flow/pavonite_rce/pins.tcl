source [file join [file dirname [info script]] outline.tcl]

# Free pin slots on LAYERS along one die edge between LOW and HIGH (um): the layers' tracks, less
# those that a supply strap of the same layer crosses at that edge.
proc edge_slots {edge low high layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set slots {}
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set keep_out [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set straps {}
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne $layer} {
            continue
          }
          if {$edge eq "south" && [$box yMin] <= [$die yMin]} {
            lappend straps [list [expr {[$box xMin] - $keep_out}] [expr {[$box xMax] + $keep_out}]]
          } elseif {$edge eq "west" && [$box xMin] <= [$die xMin]} {
            lappend straps [list [expr {[$box yMin] - $keep_out}] [expr {[$box yMax] + $keep_out}]]
          }
        }
      }
    }
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge eq "south" ? [$grid getGridX] : [$grid getGridY]}]
    foreach track $tracks {
      if {$track < $low * $dbu || $track > $high * $dbu} {
        continue
      }
      set free 1
      foreach strap $straps {
        if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $track $name]
      }
    }
  }
  return [lsort -integer -index 0 $slots]
}

# Places PINS in order from LOW to HIGH along EDGE, spread evenly over the free slots of LAYERS.
proc place_pin_group {pins edge low high layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set slots [edge_slots $edge $low $high $layers]
  set count [llength $pins]
  if {$count > [llength $slots]} {
    error "$count pins need more than the [llength $slots] slots on $edge from $low to $high um"
  }
  set index 0
  foreach pin $pins {
    lassign [lindex $slots [expr {$index * [llength $slots] / $count}]] track layer_name
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / double($dbu)}]
    set length [expr {max(4 * $width, [$layer getArea] / $width)}]
    set position [expr {$track / double($dbu)}]
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer $layer_name -location [list $position 0] \
        -pin_size [list $width $length] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer_name -location [list 0 $position] \
        -pin_size [list $length $width] -force_to_die_boundary
    }
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# AXI4 manager on the south edge of the spine
# The write side runs west of the centreline and the read side east of it, so that each half of
# the bus rises straight to the registers that serve it.
set margin 1.0
set gap 1.0
place_pin_group [port_names {m_axi_aw* m_axi_w* m_axi_b*}] south \
  [expr {$spine_x0 + $margin}] [expr {$spine_center - $gap}] {M5 M7}
place_pin_group [port_names {m_axi_ar* m_axi_r*}] south \
  [expr {$spine_center + $gap}] [expr {$right_x - $margin}] {M5 M7}

# core clock and reset at the spine centreline
place_pin_group {core_clk core_rst_n} south [expr {$spine_center - $gap}] [expr {$spine_center + $gap}] {M7}

# descriptor queue on the west edge at the middle channel
place_pin_group [port_names {desc_*}] west \
  [expr {$partition_height + 0.2}] [expr {$upper_y - 0.2}] {M4 M6}

# completion queue, AHB-Lite and the fabric clock and reset in the north channel
place_pin_group [port_names {cpl_* ahb_* fab_clk fab_rst_n}] west \
  [expr {$upper_y + $partition_height + 0.2}] [expr {$die_height - 0.2}] {M4 M6}

# scan on the west edge below the north channel, beside the upper left partition
place_pin_group [port_names {scan_in* scan_out* scan_en test_mode}] west \
  [expr {$upper_y + $partition_height - 24.0}] [expr {$upper_y + $partition_height - 2.0}] {M4 M6}

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place"
  }
}
