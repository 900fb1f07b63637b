# IR feed points of the top: the [power] sources of signoff/pavonite_rce.toml.
# Each rail has a bump every 40 um in both directions, VSS offset from VDD by 20 um, each on a
# 16 um pad over the M9 straps of its rail (the power grid in pdn.tcl). The feed points of a bump
# are five points on each strap under its pad, 4 um apart. The script reads the straps from a database
# of the top (DATABASE) and writes the TOML lines to OUTPUT.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_pitch 40.0
set bump_pad 16.0
set rows [expr {int(floor(($die_height - $bump_pad) / ($bump_pitch / 2.0))) + 1}]
set first_row [expr {($die_height - ($rows - 1) * $bump_pitch / 2.0) / 2.0}]
set die_width [expr {[$die dx] / double($dbu)}]
set columns [expr {int(floor(($die_width - $bump_pad) / ($bump_pitch / 2.0))) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch / 2.0) / 2.0}]

set lines {}
foreach {net_name phase} {VDD 1 VSS 0} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  set points {}
  set bumps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]

      # a strap under no pad, such as one at the die's edge, feeds nothing
      set column [expr {int(round(($x - $first_column) / ($bump_pitch / 2.0)))}]
      set center [expr {$first_column + $column * $bump_pitch / 2.0}]
      if {$column < 0 || $column >= $columns || abs($x - $center) > $bump_pad / 2.0} {
        continue
      }
      set low [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
      for {set row $phase} {$row < $rows} {incr row 2} {
        set y [expr {$first_row + $row * $bump_pitch / 2.0}]
        if {$y - $bump_pad / 2.0 < $low || $y + $bump_pad / 2.0 > $high} {
          continue
        }
        dict set bumps $column,$row 1
        foreach offset {-8.0 -4.0 0.0 4.0 8.0} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
  }
  if {[dict size $bumps] == 0} {
    error "no bump of $net_name lies on its M9 straps"
  }
  lappend lines "# $net_name: [dict size $bumps] bumps, [expr {[llength $points] / 5}] strap crossings"
  lappend lines "sources.$net_name = \[[join [lsort -dictionary $points] {, }]\]"
}
set output [open $::env(OUTPUT) w]
puts $output [join $lines "\n"]
close $output
