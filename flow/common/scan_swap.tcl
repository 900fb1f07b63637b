set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# every register must have a scan twin
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
    continue
  }
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L|R)$} [$master getName] -> drive flavor] } {
    utl::error FLW 901 "[$inst getName] is a [$master getName], which has no scan twin"
  }
  lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavor]
}

# swap DFFHQN for SDFH of the same drive
# Until the chains are stitched, SI takes the flop's own QN, which loads each QN as a chain will
# and needs no tie cell.
foreach entry $flops {
  lassign $entry inst twin
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
}

utl::info FLW 902 "[llength $flops] flops swapped for scan flops"
