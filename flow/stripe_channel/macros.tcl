set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set halo [expr { round($::env(MACRO_ROWS_HALO_X) * $micron) }]

# find the six SRAMs
proc sram { block buffer bank } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "*u_${buffer}.u_${bank}.*" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 920 "expected one SRAM for the $bank bank of $buffer, found [llength $found]"
  }
  return [lindex $found 0]
}

# rows from south, even banks west, odd banks east
# Each SRAM has all its pins on its left edge, so the west column is mirrored and every column
# faces its pins to the datapath in the central strip. Rows stand on the M4 pitch, which puts
# every SRAM pin on a track.
set rows {q_accumulator p_accumulator stripe_cache}
set sample [[sram $block stripe_cache even] getMaster]
set width [$sample getWidth]
set height [$sample getHeight]
set south [expr { ([$core yMin] + $m4_pitch - 1) / $m4_pitch * $m4_pitch }]
set north [expr { ([$core yMax] - $height) / $m4_pitch * $m4_pitch }]
set middle [expr { ($south + $north) / 2 / $m4_pitch * $m4_pitch }]
set columns [list even [$core xMin] MY odd [expr { [$core xMax] - $width }] R0]

foreach buffer $rows y [list $south $middle $north] {
  foreach { bank x orient } $columns {
    set inst [sram $block $buffer $bank]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 921 "[$inst getName] at [expr { double($x) / $micron }] [expr { double($y) / $micron }] $orient"
  }
}

# gaps between SRAMs
# A gap lower than 14 um gets a hard placement blockage, because its short rows get no tap.
set gap [expr { $middle - $south - $height }]
if { $gap < 14 * $micron } {
  foreach { bank x orient } $columns {
    set left [expr { $bank eq "even" ? $x : $x - $halo }]
    set right [expr { $bank eq "even" ? $x + $width + $halo : $x + $width }]
    foreach row {0 1} {
      set lower [sram $block [lindex $rows $row] $bank]
      set upper [sram $block [lindex $rows [expr { $row + 1 }]] $bank]
      set bottom [[$lower getBBox] yMax]
      set top [[$upper getBBox] yMin]
      if { $top > $bottom } {
        odb::dbBlockage_create $block $left $bottom $right $top
      }
    }
  }
}
