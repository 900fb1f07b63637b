proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set level [setting LEVEL stripe_channel]
set database [setting DATABASE build/$level/results/asap7/$level/base/6_final.odb]
set limit [setting SLVT_LIMIT 28]
if {![file exists $database]} {
  puts "error: database $database does not exist"
  puts FAIL
  exit 1
}
read_db $database

# count by threshold flavor
# Taps, endcaps, fill and decaps hold no logic and are left out, so the share is that of the
# netlist's cells. Macros and partitions are counted at their own level.
set counts [dict create SL 0 L 0 R 0]
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master isFiller] || [string match {CORE_WELLTAP} [$master getType]] || [string match {ENDCAP*} [$master getType]]} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  } else {
    lappend unknown [$master getName]
  }
}

set total [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [llength $unknown]}]
puts "database $database"
puts "cells $total: SLVT [dict get $counts SL], LVT [dict get $counts L], RVT [dict get $counts R], other [llength $unknown]"
puts "left out: $physical taps, endcaps, fill and decaps"
if {[llength $unknown]} {
  puts "error: no threshold flavor in [lsort -unique $unknown]"
}
if {$total == 0} {
  puts "error: no standard cell in $database"
  puts FAIL
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT share %.2f %% (limit %s %%)" $share $limit]
if {[llength $unknown] || $share > $limit} {
  puts FAIL
  exit 1
}
puts PASS
