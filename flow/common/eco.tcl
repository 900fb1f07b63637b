# libraries, database and constraints as the flow loads them
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(BACKEND_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# extracted timing at both corners
# Extraction rewrites every net's wire in place, and the router then finds violations all over the
# rewritten wires. Each wire is detached while a copy of it is extracted, and put back afterwards.
# A net that the repairs change falls back to its placement estimate until the next extraction.
define_process_corner -ext_model_index 0 X
proc report_extracted {label} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      [odb::dbWire_create $net] append $wire
      lappend kept $net $wire
    }
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {net wire} $kept {
    odb::dbWire_destroy [$net getWire]
    $wire attach $net
  }

  set spef $::env(RESULTS_DIR)/6_1_eco_$label.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts "eco $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 1
  puts "eco $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
# The top's tree names each SRAM and partition branch buffer after the net that it drives, and
# extracted wires read back in the same session leave such drivers partly without parasitics. The
# SRAM branches then time early and the SRAM clock step below delays them too far, so on the top
# (ECO_REPAIR_FIRST) these instances get here the names that the final stage gives them.
if {[info exists ::env(ECO_REPAIR_FIRST)] && $::env(ECO_REPAIR_FIRST)} {
  source [file dirname [info script]]/unique_names.tcl
}
estimate_parasitics -placement
report_extracted before
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

remove_fillers
# On the top (ECO_REPAIR_FIRST) the repairs run on Steiner trees before the incremental global
# route starts, and the nets that they change are marked for it afterwards. With the global routes
# loaded, repair_timing on the routed top stops on GRT-0703 (no routing segment reaches a pin
# position).
set repair_first [expr {[info exists ::env(ECO_REPAIR_FIRST)] && $::env(ECO_REPAIR_FIRST)}]
if {!$repair_first} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}

# cells and net pins before the changes
foreach inst [$block getInsts] {
  set placed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
foreach net [$block getNets] {
  set pins([$net getName]) [net_pins $net]
}

# A scan_out port driven straight by its chain's last flop gets a buffer of its own beside the
# port, because the chains are stitched after the flow buffers the ports.
set registers {}
foreach register [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $register] getName] 1
}
set port_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match scan_out* $port]} {
    continue
  }
  set net [$bterm getNet]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![dict exists $registers [$driver getName]]} {
    continue
  }
  set index [string map {[ {} ] {}} [string range $port 8 end]]
  set buffer [odb::dbInst_create $block $port_master scan_out_buffer_$index]
  set port_net [odb::dbNet_create $block scan_out_port_$index]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$port_master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$port_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 930 "$port was driven by [$driver getName]: buffered by [$buffer getName]"
}

# estimates renewed and extracted wires read again
# read_spef leaves a net that its file does not name without any parasitics, even the estimate
# made before it. The nets that the top's clock step renames (*_eco) so that their old record does
# not match them get their placement estimate afterwards.
proc eco_read_extracted {} {
  estimate_parasitics -placement
  read_spef -corner slow $::env(RESULTS_DIR)/6_1_eco_before.spef
  read_spef -corner fast $::env(RESULTS_DIR)/6_1_eco_before.spef
  set estimated 0
  foreach net [[ord::get_db_block] getNets] {
    if {[string match *_eco [$net getName]]} {
      set sta_net [sta::find_net [$net getName]]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        utl::error FLW 949 "net [$net getName] is not found by the timer"
      }
      est::estimate_parasitic_net $sta_net
      incr estimated
    }
  }
  sta::delays_invalid
  if {$estimated > 0} {
    utl::info FLW 948 "$estimated nets renamed by the clock step read with their placement estimate"
  }
}

# The port buffers leave the estimates stale (EST-0104), so they are renewed and the extracted
# wires read again.
eco_read_extracted
report_worst_slack -max -digits 1

# The top's clock ECO (ECO_CLOCK_TCL, flow/pavonite_rce/eco_clock.tcl) runs here, on the extracted
# wires, so that the SRAM clock step and the repairs below see the clock that it leaves.
set ::eco_moved_cells {}
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
}

# SRAM clocks
# The SRAM branches are timed 35 ps ahead of the registers on placement estimates. Routed, the
# registers come later and the SRAMs earlier, so the partition alone can fill the top's 100 ps
# clock window. Delay buffers ahead of each SRAM's last driver bring it back to SRAM_CLOCK_LEAD
# ahead of the registers' mean on the extracted wires.
set sram_lead [expr {[info exists ::env(SRAM_CLOCK_LEAD)] ? $::env(SRAM_CLOCK_LEAD) : 30.0}]
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
proc register_clock_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set register_mean [register_clock_mean]
foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"] {
  set name [get_full_name $sram]
  set clock_pin [get_pins $name/clk]
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]]
  set target [expr {$register_mean - $sram_lead}]
  set before [get_property $clock_pin arrival_max_rise]
  set added 0
  while {[get_property $clock_pin arrival_max_rise] < $target - 5.0 && $added < 8} {
    set input [$driver findITerm A]
    set net [$input getNet]
    set buffer [odb::dbInst_create $block $delay_master [$driver getName]_delay_$added]
    set link [odb::dbNet_create $block [$driver getName]_delay_$added]
    $link setSigType CLOCK
    $input disconnect
    $input connect $link
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    eco_read_extracted
  }
  utl::info FLW 934 "$name clock [format %.1f $before] to [format %.1f [get_property $clock_pin arrival_max_rise]] ps through $added delay buffers, registers' mean [format %.1f $register_mean] ps"
}

# Slew repair keeps a margin because the extracted slew of a rerouted net can be up to 12% above
# the estimate that it was repaired against.
repair_design -slew_margin 15 -cap_margin 10 -verbose
# The launching register of a path within 10 ps of failing gets the strongest scan flop of its
# kind, because repair_timing resizes no register and a small scan flop that drives a wide fanout
# has a long clock to output.
set strong_flop [[ord::get_db] findMaster SDFHx4_ASAP7_75t_R]
set upsized {}
# Every path within the margin counts, not only the worst one to each endpoint, because several
# registers (the bits of a beat index, for example) can lead to the same endpoints.
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 50 \
                -unique_paths_to_endpoint -slack_max 10] {
  set start [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$start eq {}} {
    continue
  }
  # the database escapes the brackets of bus names, so the instance is taken from the timer's
  set inst [sta::sta_to_db_inst $start]
  if {![regexp {^SDFHx[123]_ASAP7_75t_R$} [[$inst getMaster] getName]]} {
    continue
  }
  if {[lsearch -exact $upsized [$inst getName]] < 0} {
    $inst swapMaster $strong_flop
    lappend upsized [$inst getName]
  }
}
utl::info FLW 933 "[llength $upsized] launching registers upsized: $upsized"

# The repaired nets are judged on placement estimates until the next extraction, which can read a
# path nearly 20 ps worse, so the setup margin is 30 ps.
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
# Hold inside a block reads a few picoseconds worse in flat timing than in the block alone, and
# the extracted hold can come out several picoseconds short of a 10 ps repair margin, so the ECO
# repairs hold to 15 ps.
# On the top the partitions are Liberty views, whose one arc from the clock to each output holds
# the partition's late path, so at hold the top reads an output up to 12 ps later than flat timing
# of both netlists does. With the constraints' early derate of 0.95 against the late 1.05 that the
# arc holds, ECO_HOLD_BLOCK_DERATE of 0.90 on the partition instances gives the early arrival that
# flat timing reads, for this repair only.
set block_derate [expr {[info exists ::env(ECO_HOLD_BLOCK_DERATE)] ? $::env(ECO_HOLD_BLOCK_DERATE) : ""}]
# The SRAMs are macros too, and they keep the constraints' early derate of 0.90, which the return
# to 0.95 after the repair would replace.
set block_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
    lappend block_cells [get_cells [$inst getName]]
  }
}
if {$block_derate ne "" && [llength $block_cells] > 0} {
  set_timing_derate -early -cell_delay $block_derate $block_cells
  utl::info FLW 939 "hold repair with an early derate of $block_derate on [llength $block_cells] partition instances"
}
# A level may tighten its inputs' hold requirement for this repair (ECO_HOLD_PORTS_TCL, a script
# that defines eco_port_hold apply|restore).
if {[info exists ::env(ECO_HOLD_PORTS_TCL)]} {
  source $::env(ECO_HOLD_PORTS_TCL)
  eco_port_hold apply
}
# Hold buffers take setup slack from the paths that they delay, most of all from the inputs, whose
# hold requirement ECO_HOLD_PORTS_TCL raises, and the nets that they join are judged on placement
# estimates, as above. Left at its default of 0, the setup margin of this repair lets it take such
# a path to a setup slack of 0 on the estimates, which the extraction after the route can read a
# few picoseconds short. A level whose inputs take such buffers (the top) sets ECO_HOLD_SETUP_MARGIN,
# the setup slack in ps that the hold repair leaves every path; its default of 0 is the repair's own.
set hold_setup_margin [expr {[info exists ::env(ECO_HOLD_SETUP_MARGIN)] ? $::env(ECO_HOLD_SETUP_MARGIN) : 0}]
repair_timing -hold -hold_margin 15 -setup_margin $hold_setup_margin -verbose
if {$block_derate ne "" && [llength $block_cells] > 0} {
  set_timing_derate -early -cell_delay 0.95 $block_cells
}
if {[info exists ::env(ECO_HOLD_PORTS_TCL)]} {
  eco_port_hold restore
}

puts "eco repaired, on estimates"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# only new and resized cells move, and the tree buffers that the top's clock step moved
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)]} {
    incr added
    continue
  }
  lassign $placed($name) master location status
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  } elseif {$status eq "PLACED" && [lsearch -exact $::eco_moved_cells $name] < 0} {
    $inst setPlacementStatus LOCKED
    set locked($name) 1
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach name [array names locked] {
  [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 931 "$added cells added, $resized resized"

# every net whose pins changed, moved or were resized
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists placed($name)] || [lrange $placed($name) 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    set moved($name) 1
  }
}
set changed_nets {}
foreach net [$block getNets] {
  set changed [expr {![info exists pins([$net getName])] || $pins([$net getName]) ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[info exists moved([[$iterm getInst] getName])]} {
      set changed 1
      break
    }
  }
  if {$changed} {
    lappend changed_nets $net
  }
}

# With the repairs first, the incremental global route starts here, and each changed net is
# marked for it by taking one of its pins off and putting it back. A net made by the repairs is
# unknown to the global router and marking gives it no guides, so it is made again under its own
# name once the router listens. Some port nets are made anew under their old names, so the guides
# decide and not the name.
proc remake_net {net} {
  set name [$net getName]
  $net rename ${name}_eco_old
  set fresh [odb::dbNet_create [ord::get_db_block] $name]
  $fresh setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  return $fresh
}
proc routable {net} {
  expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}
if {$repair_first} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set marked 0
  set remade 0
  set kept_nets {}
  foreach net $changed_nets {
    if {![routable $net]} {
      lappend kept_nets $net
    } elseif {[llength [$net getGuides]] == 0} {
      lappend kept_nets [remake_net $net]
      incr remade
    } else {
      lappend kept_nets $net
      set iterm [lindex [$net getITerms] 0]
      if {$iterm ne {}} {
        $iterm disconnect
        $iterm connect $net
        incr marked
      }
    }
  }
  set changed_nets $kept_nets
  utl::info FLW 935 "$marked changed nets marked and $remade new nets made again for the incremental global route"
}
global_route -end_incremental

# A changed net still without guides gets one more round, and the stage stops if that leaves any,
# since the router would leave it open.
if {$repair_first} {
  set unguided {}
  foreach net $changed_nets {
    if {[routable $net] && [llength [$net getGuides]] == 0} {
      lappend unguided $net
    }
  }
  if {[llength $unguided] > 0} {
    utl::warn FLW 938 "[llength $unguided] changed nets without guides, made again: [lrange [lmap net $unguided {$net getName}] 0 9]"
    global_route -start_incremental
    set kept_nets {}
    foreach net $changed_nets {
      lappend kept_nets [expr {$net in $unguided ? [remake_net $net] : $net}]
    }
    set changed_nets $kept_nets
    global_route -end_incremental
    foreach net $changed_nets {
      if {[routable $net] && [llength [$net getGuides]] == 0} {
        error "FLW-0938: [$net getName] has no guides after a second incremental global route"
      }
    }
  }
}

# rewire every changed net
set rewired 0
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
utl::info FLW 932 "wires of $rewired nets destroyed"

# the route stage's settings
set ::route_args [list -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
proc eco_detailed_route {} {
  detailed_route {*}$::route_args
}

# The router can stop on DRT-1231 (a pin without an access point) on a net that the repairs did not
# touch, next to the cells that they placed. The wires of every net on that pin's cell are taken
# out and the route runs again, up to five times, and any other error stops the stage.
proc clear_access_cells {pins {missing error}} {
  set block [ord::get_db_block]
  set cleared 0
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" && ![string match {*\\\[*} $name]} {
      # the database escapes the brackets of bus names
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL" && $missing eq "warn"} {
      utl::warn FLW 941 "$pin of ECO_ACCESS_PINS_FILE: its cell is not in the database"
      continue
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 on $pin, whose cell is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  return $cleared
}
# A retry costs the passes before the error (about an hour on the top), so the pins listed in
# ECO_ACCESS_PINS_FILE, where this stage meets DRT-1231 on the same route, have the wires of their
# cells' nets taken out before the first attempt. A pin whose cell is not in the database (the
# other revision's netlist, say) is named in a warning.
if {[info exists ::env(ECO_ACCESS_PINS_FILE)] && $::env(ECO_ACCESS_PINS_FILE) ne ""} {
  set stream [open $::env(ECO_ACCESS_PINS_FILE)]
  set access_pins {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend access_pins $line
    }
  }
  close $stream
  set cleared [clear_access_cells $access_pins warn]
  utl::info FLW 940 "[llength $access_pins] pins of ECO_ACCESS_PINS_FILE: wires of $cleared nets taken out before the first attempt"
}
proc route_with_access_retries {} {
  set log $::env(LOG_DIR)/6_1_eco_route.txt
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {tee -file $log eco_detailed_route} error]} {
      return
    }
    if {$error ne "DRT-1231" || $attempt == 5} {
      error $error
    }
    set stream [open $log]
    set pins {}
    foreach line [split [read $stream] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $stream
    if {[llength $pins] == 0} {
      error "DRT-1231 without a pin name in $log"
    }
    set cleared [clear_access_cells $pins]
    utl::info FLW 937 "DRT-1231 on [join $pins {, }]: wires of $cleared nets taken out, route attempt [expr {$attempt + 2}]"
  }
}
route_with_access_retries
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route_with_access_retries
  incr antenna_rounds
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# the SRAM clock delay buffers of this stage are named after their nets too
if {$repair_first} {
  source [file dirname [info script]]/unique_names.tcl
}
report_extracted after
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
