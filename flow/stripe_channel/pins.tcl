set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]

# ports from south to north on the west edge
# Write beats stand lowest, toward the W mux at the top's south edge, the clock near the middle,
# and read data highest.
set order {
  wr_data wr_strb wr_last wr_valid
  sts_valid sts_err sts_crc
  cmd_ready cmd_valid cmd_data
  core_rst_n core_clk
  scan_en test_mode scan_in scan_out
  rd_valid rd_kind rd_beat rd_err rd_seg_start rd_emit rd_first rd_rmw rd_coef
  rd_strb_lo rd_strb_hi rd_wlast rd_desc_last
  rd_data
}
set ports {}
foreach base $order {
  set bits {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${base}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - index] } {
      lappend bits [list [expr { $index eq "" ? 0 : $index }] [$bterm getName]]
    }
  }
  if { ![llength $bits] } {
    utl::error FLW 930 "no port $base"
  }
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [lsearch -exact $ports [$bterm getName]] < 0 } {
    utl::error FLW 931 "port [$bterm getName] has no place in the pin order"
  }
}

# free M6 tracks within the lower 100 um
# A track is free when a 32 nm wire on it keeps 72 nm from every supply strap, the spacing of wide M6.
set straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechLayer] eq $m6 } {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set half_width [expr { [$m6 getWidth] / 2 }]
set clearance [expr { round(0.072 * $micron) + $half_width }]
set top [expr { [$die yMin] + 100 * $micron }]
set free {}
foreach y [[$block findTrackGrid $m6] getGridY] {
  if { $y - $half_width < [$die yMin] || $y + $half_width > $top } {
    continue
  }
  set clear 1
  foreach strap $straps {
    lassign $strap low high
    if { $y + $clearance > $low && $y - $clearance < $high } {
      set clear 0
      break
    }
  }
  if { $clear } {
    lappend free $y
  }
}
if { [llength $free] < [llength $ports] } {
  utl::error FLW 932 "[llength $ports] ports need more than the [llength $free] free M6 tracks"
}

# pins spread evenly over the free tracks, on M6 across the west column
set length 0.5
set step [expr { double([llength $free]) / [llength $ports] }]
set index 0
foreach port $ports {
  set y [lindex $free [expr { int(($index + 0.5) * $step) }]]
  place_pin -pin_name $port -layer M6 -location [list [expr { $length / 2 }] [expr { double($y) / $micron }]] \
    -pin_size [list $length [expr { double([$m6 getWidth]) / $micron }]]
  incr index
}
utl::info FLW 933 "[llength $ports] pins on [llength $free] free M6 tracks of the west edge, below 100 um"
