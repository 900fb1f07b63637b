# usage: FAULT=slvt|utilization DATABASE=GOOD.odb FAULTY=BAD.odb openroad -exit metrics_faults.tcl
# slvt moves every third logic cell to its SLVT twin, utilization narrows the core by a tenth
read_db $env(DATABASE)
set block [ord::get_db_block]

if {$env(FAULT) eq "slvt"} {
  read_lef $env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[incr count] % 3} continue
    regsub {_(L|R)$} [$master getName] _SL twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
  }
} elseif {$env(FAULT) eq "utilization"} {
  set core [$block getCoreArea]
  set narrowed [odb::Rect narrowed [$core xMin] [$core yMin] [expr {[$core xMax] - [$core dx] / 10}] [$core yMax]]
  $block setCoreArea $narrowed
} else {
  error "unknown fault $env(FAULT)"
}

write_db $env(FAULTY)
