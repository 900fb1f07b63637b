set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_middle [expr { ([$core xMin] + [$core xMax]) / 2.0 }]

# own chains
# A chain of this level ends on a port that the RTL ties low. The ports of a partition's chains
# are driven by that partition, so they are left alone at the top.
set chains {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain] } {
    continue
  }
  set load $bterm
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match TIE* $master] } {
      dict set chains $chain [dict create load $load tie $inst]
      break
    }
    if { ![string match BUF* $master] } {
      break
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}
if { [dict size $chains] == 0 } {
  utl::error FLW 910 "no scan_out port is tied, so there is no chain to stitch"
}

# chain domains
# Chain 3 of the top holds the fab_clk registers, every other chain core_clk registers.
set level_has_fab [expr { [$block findBTerm fab_clk] ne "NULL" }]
set domain_chains [dict create]
foreach chain [lsort -integer [dict keys $chains]] {
  set domain [expr { $level_has_fab && $chain == 3 ? "fab_clk" : "core_clk" }]
  dict set chains $chain domain $domain
  dict lappend domain_chains $domain $chain
}

# scan flops, their clock port and location
# The clock is traced back through clock gates and buffers to the port that drives it.
set first_stage_count 0
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set port ""
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if { $port ne "" } {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    if { [string match ICG* $source_master] } {
      set net [[$source findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $source_master] } {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  if { ![dict exists $domain_chains $port] } {
    utl::error FLW 911 "scan flop [$inst getName] is clocked from '$port', which has no chain here"
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  # the first stage of a synchronizer may go metastable, so it never drives a scan output
  set first_stage [regexp {_sync\.stage1_q([^A-Za-z0-9_]|$)} [$inst getName]]
  incr first_stage_count $first_stage
  dict lappend domain_flops $port [list $inst $x $y $first_stage]
}

# order by location
# Each chain gets an equal share of its domain's flops, taken as a slab of the core in y, and
# runs through it in an even number of strips from the end nearer its ports, so it starts and
# ends on their side.
# The strip height minimizes the wire of a serpentine through uniformly spread flops.
foreach domain [dict keys $domain_chains] {
  if { ![dict exists $domain_flops $domain] } {
    utl::error FLW 912 "no scan flop is clocked from $domain"
  }
  set flops [lsort -real -index 2 [dict get $domain_flops $domain]]
  set ports {}
  foreach chain [dict get $domain_chains $domain] {
    if { [$block findBTerm "scan_in\[$chain\]"] eq "NULL" } {
      utl::error FLW 913 "chain $chain has a tied scan_out but no scan_in port"
    }
    lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] placed port_x port_y
    if { !$placed } {
      set port_x [$core xMin]
      set port_y [$core yMin]
    }
    lappend ports [list $chain $port_x $port_y]
  }
  set ports [lsort -real -index 2 $ports]
  set count [llength $ports]
  set total [llength $flops]
  for { set index 0 } { $index < $count } { incr index } {
    lassign [lindex $ports $index] chain port_x port_y
    set slab [lrange $flops [expr { $index * $total / $count }] [expr { ($index + 1) * $total / $count - 1 }]]
    set x_values [lsort -real [lmap flop $slab { lindex $flop 1 }]]
    set y_values [lmap flop $slab { lindex $flop 2 }]
    set x_low [lindex $x_values 0]
    set y_low [lindex $y_values 0]
    set width [expr { max([lindex $x_values end] - $x_low, $units) }]
    set height [expr { max([lindex $y_values end] - $y_low, $units) }]
    set strip [expr { sqrt(3.0 * $width * $height / [llength $slab]) }]
    set strips [expr { max(2, 2 * round($height / (2.0 * $strip))) }]
    set from_west [expr { $port_x <= $core_middle }]
    set from_south [expr { $port_y <= $y_low + $height / 2.0 }]
    set keyed {}
    foreach flop $slab {
      lassign $flop inst x y
      set row [expr { min($strips - 1, int(($y - $y_low) * $strips / $height)) }]
      if { !$from_south } {
        set row [expr { $strips - 1 - $row }]
      }
      set along [expr { ($row % 2 == 0) == $from_west ? $x : -$x }]
      lappend keyed [list $row $along {*}$flop]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lrange $entry 2 end }]

    set last [expr { [llength $order] - 1 }]
    while { $last >= 0 && [lindex $order $last 3] } {
      incr last -1
    }
    if { $last < 0 } {
      utl::error FLW 914 "chain $chain holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set chains $chain flops $order
  }
}

# stitch
# SDFH has only QN, so every stage inverts the data that it passes on.
foreach chain [lsort -integer [dict keys $chains]] {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach flop [dict get $chains $chain flops] {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }

  set load [dict get $chains $chain load]
  set tie [dict get $chains $chain tie]
  foreach iterm [$tie getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie_net [$iterm getNet]
    }
  }
  $load disconnect
  $load connect $net
  if { [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 } {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# summary and chain list
# The list gives each chain as a header line with its flops in shift order below it.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $listing "# scan chains of [$block getName], written by flow/common/scan_stitch.tcl"
puts $listing "# chain INDEX DOMAIN LENGTH, then one flop a line from scan_in to scan_out"
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain flops]
  set domain [dict get $chains $chain domain]
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] placed previous_x previous_y
  set wire 0.0
  foreach flop $flops {
    lassign $flop inst x y
    set wire [expr { $wire + abs($x - $previous_x) + abs($y - $previous_y) }]
    set previous_x $x
    set previous_y $y
  }
  lassign [[$block findBTerm "scan_out\[$chain\]"] getFirstPinLocation] placed x y
  set wire [expr { $wire + abs($x - $previous_x) + abs($y - $previous_y) }]
  set first [[lindex $flops 0 0] getName]
  set last [[lindex $flops end 0] getName]
  utl::info FLW 915 [format "scan chain %d: %d flops on %s, %.0f um, from %s to %s" \
    $chain [llength $flops] $domain [expr { $wire / $units }] $first $last]
  puts $listing "chain $chain $domain [llength $flops]"
  foreach flop $flops {
    puts $listing "  [[lindex $flop 0] getName]"
  }
}
close $listing
utl::info FLW 916 "[dict size $chains] scan chains stitched, $first_stage_count synchronizer first stages kept off the chain ends"
