set block [ord::get_db_block]
set faults 0

# constraints that match nothing
# The flow's SDC is a copy written after the names were resolved, so the source is read again.
tee -quiet -variable sdc_log "read_sdc $::env(CONSTRAINTS_SDC)"
foreach line [split $sdc_log "\n"] {
  if { [regexp {STA-[0-9]+\].* not found} $line] } {
    puts "check: $line"
    incr faults
  }
}

# unconstrained endpoints
# Until the chains are stitched, a partition's scan outputs are tied inside it and its timing view
# has no arc to them, so at the top they are listed and not counted.
tee -quiet -variable setup_log "check_setup -verbose -unconstrained_endpoints -no_clock -loops"
set listing 0
foreach line [split $setup_log "\n"] {
  if { [regexp {^Warning: There (are|is) [0-9]+ unconstrained endpoint} $line] } {
    set listing 1
    continue
  }
  if { [regexp {^Warning|^Error} $line] } {
    set listing 0
    puts "check: $line"
    incr faults
    continue
  }
  set name [string trim $line]
  if { !$listing || $name eq "" } {
    continue
  }
  if { [regexp {^scan_out\[[0-9]+\]$} $name] && ![info exists ::env(SCAN_STITCHED)] } {
    puts "check: note: $name is unconstrained until the chains are stitched"
  } else {
    puts "check: unconstrained endpoint $name"
    incr faults
  }
}

# macros fixed, inside the core and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ne "FIRM" } {
    puts "check: macro [$inst getName] is not fixed"
    incr faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "check: macro [$inst getName] leaves the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "check: macro [$inst getName] overlaps [$other getName]"
      incr faults
    }
  }
}

# supplies
# Cells added since the power grid take their supplies by the grid's own connection rules.
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "check: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr faults
    }
  }
}
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net -floorplanning] } {
    incr faults
  }
}

if { $faults } {
  utl::error FLW 940 "$faults faults in the placed design"
}
utl::info FLW 941 "constraints, endpoints, macros and supplies checked"
