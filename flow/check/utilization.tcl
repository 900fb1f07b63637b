proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level [setting LEVEL stripe_channel]
set database [setting DATABASE build/$level/results/asap7/$level/base/3_place.odb]
set minimum [setting UTILIZATION_MIN 0]
set maximum [setting UTILIZATION_MAX 100]
if {![file exists $database]} {
  puts "error: database $database does not exist"
  puts FAIL
  exit 1
}
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# placed cells, taps included, fill and decaps excluded
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set cell_area [expr {$cell_area + $area}]
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
puts "database $database"
puts [format "core %.2f um2, macros %.2f um2, placed cells %.2f um2" $core_area $macro_area $cell_area]
if {$unplaced} {
  puts "error: $unplaced standard cells are not placed"
}
if {$core_area <= $macro_area} {
  puts "error: no core area is left beside the macros"
  puts FAIL
  exit 1
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "utilization %.2f %% (bounds %s to %s %%)" $utilization $minimum $maximum]
if {$unplaced || $utilization < $minimum || $utilization > $maximum} {
  puts FAIL
  exit 1
}
puts PASS
