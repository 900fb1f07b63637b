proc lcm_dbu {args} {
  set result 1
  foreach value $args {
    set a $result
    set b $value
    while {$b != 0} {
      set t [expr {$a % $b}]
      set a $b
      set b $t
    }
    set result [expr {$result / $a * $value}]
  }
  return $result
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_near {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]

# partition abstract
set partition_master [$db findMaster stripe_channel]
if {$partition_master eq "NULL"} {
  error "the stripe_channel abstract is not loaded"
}
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

# span of the partition's signal pins along its spine edge
set pin_low $partition_height
set pin_high 0.0
foreach mterm [$partition_master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set pin_low [expr {min($pin_low, [$box yMin] / double($dbu))}]
      set pin_high [expr {max($pin_high, [$box yMax] / double($dbu))}]
    }
  }
}

# grids
# Rows and the M4 and M6 tracks share a period in y (8.64 um), the sites and the M3 and M5
# tracks one in x (0.432 um), so a partition moved by a whole period keeps its pins on track.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set grid_y [expr {[lcm_dbu [$site getHeight] [[$tech findLayer M4] getPitch] [[$tech findLayer M6] getPitch]] / double($dbu)}]
set grid_x [expr {[lcm_dbu [$site getWidth] [[$tech findLayer M3] getPitch] [[$tech findLayer M5] getPitch]] / double($dbu)}]

# outline
# West to east: a pin channel, the left partitions (mirrored, spine edge east), the spine and
# the right partitions. South to north: the lower partitions, the middle channel, the upper
# partitions and the north channel. No plain channel is wider than channel_limit.
set channel_limit 12.0
set spine_target 70.0

set left_x [snap_down $channel_limit $grid_x]
set spine_x0 [expr {$left_x + $partition_width}]
set right_x [snap_near [expr {$spine_x0 + $spine_target}] $grid_x]
set die_width [expr {$right_x + $partition_width}]

set lower_y 0.0
set upper_y [snap_down [expr {$partition_height + $channel_limit}] $grid_y]
set die_height [snap_down [expr {$upper_y + $partition_height + $channel_limit}] $grid_y]

set west_channel $left_x
set middle_channel [expr {$upper_y - $partition_height}]
set north_channel [expr {$die_height - $upper_y - $partition_height}]
set spine_width [expr {$right_x - $spine_x0}]
set spine_center [expr {($spine_x0 + $right_x) / 2.0}]

foreach channel {west_channel middle_channel north_channel} {
  if {[set $channel] > $channel_limit + 1e-6 || [set $channel] <= 0.0} {
    error "$channel is [set $channel] um, outside (0, $channel_limit]"
  }
}

# partition origins (lower left of the placed outline)
set partition_origin [dict create \
  u_channel_0 [list $left_x $lower_y MY] \
  u_channel_1 [list $right_x $lower_y R0] \
  u_channel_2 [list $left_x $upper_y MY] \
  u_channel_3 [list $right_x $upper_y R0]]

# spine band free of partition pins, between the lower and the upper pairs
set band_low [expr {$lower_y + $pin_high}]
set band_high [expr {$upper_y + $pin_low}]
set band_center [expr {($band_low + $band_high) / 2.0}]
