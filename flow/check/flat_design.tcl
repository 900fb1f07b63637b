proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "error: $message"
  puts FAIL
  exit 1
}

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} { fail "unknown corner $corner (slow or fast)" }
set sdc [setting FLAT_SDC constraints/pavonite_rce/$mode.sdc]
set top_results build/pavonite_rce/results/asap7/pavonite_rce/base
set channel_results build/stripe_channel/results/asap7/stripe_channel/base
set top_netlist [setting TOP_NETLIST $top_results/6_final.v]
set channel_netlist [setting CHANNEL_NETLIST $channel_results/6_final.v]
set top_spef [setting TOP_SPEF $top_results/6_final.spef]
set channel_spef [setting CHANNEL_SPEF $channel_results/6_final.spef]
set partitions {u_channel_0 u_channel_1 u_channel_2 u_channel_3}

# inputs
foreach path [list $top_netlist $channel_netlist $sdc] {
  if {![file exists $path]} { fail "missing input $path" }
}
# A SPEF named none is read as no parasitics at all, for trials before routing. The figures are
# then estimates and the verdict says so.
set estimate 0
foreach path [list $top_spef $channel_spef] {
  if {$path eq "none"} {
    set estimate 1
  } elseif {![file exists $path]} {
    fail "missing parasitics $path"
  }
}
puts "corner $corner, mode $mode, constraints $sdc"
puts "netlists $top_netlist, $channel_netlist"
puts "parasitics $top_spef, $channel_spef"

# libraries of one corner
# A session holds one corner, because sta mixes the delays of several loaded together.
sta::set_thread_count [setting STA_THREADS 1]
set library_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
set code [dict get $corner_codes $corner]
foreach flavor {R L SL} {
  foreach family {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120} {
    lassign [split $family _] group date
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavor}VT_${code}_nldm_${date}.lib*]
    if {[llength $found] != 1} { fail "no $group ${flavor}VT $code library in $library_dir" }
    read_liberty [lindex $found 0]
  }
}
# the SRAM views are typical only
foreach macro {fakeram7_64x256 fakeram7_128x64} {
  if {![file exists $library_dir/$macro.lib]} { fail "missing library $library_dir/$macro.lib" }
  read_liberty $library_dir/$macro.lib
}

# netlists
read_verilog $channel_netlist
read_verilog $top_netlist
if {![link_design -no_black_boxes pavonite_rce]} { fail "pavonite_rce does not link" }
foreach partition $partitions {
  if {[llength [get_cells -quiet $partition/*]] == 0} { fail "$partition holds no cells" }
}

# parasitics
if {$top_spef ne "none"} {
  read_spef $top_spef
}
if {$channel_spef ne "none"} {
  foreach partition $partitions {
    read_spef -path $partition $channel_spef
  }
}
# Every driver with a load must have its extracted wire: a net left out would time as if it had
# none. Drivers of nets without loads (unread inputs, the tree's dummy loads) have no wire.
if {!$estimate} {
  sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially} $text -> count listing]} {
    fail "no parasitic annotation report"
  }
  set loaded 0
  foreach name [split [string trim $listing] "\n"] {
    set name [string trim $name]
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
    if {$object eq ""} { fail "unannotated driver $name not found" }
    set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects $object] : [get_nets -quiet $name]}]
    if {$net eq ""} continue
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
      if {$loaded < 5} { puts "error: no parasitics on $name" }
      incr loaded
    }
  }
  puts "$count drivers without parasitics, $loaded of them with loads"
  if {$loaded > 0} { fail "$loaded loaded drivers without parasitics" }
}

# constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# OpenSTA passes no rising edge through an ICG whose test enable is held at 1, which would leave
# the gated registers untimed in shift. test_mode is set free instead, so that the gates pass the
# clock and the logic that it selects is timed in both states.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}

# flop and SRAM clock pins by name
proc clock_sinks {} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram7_*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    if {$pin eq ""} { fail "no clk pin on [get_full_name $cell]" }
    dict set sinks [get_full_name $pin] $pin
  }
  return $sinks
}

# Arrivals are found before any is read, because reading one first crashes sta at an open clock
# pin.
sta::find_timing_cmd 1

# arrival of a rising clock edge at a pin, empty where no clock or no rising edge arrives
proc rise_arrival {pin side} {
  if {[llength [get_property $pin clocks]] == 0} { return "" }
  set time [get_property $pin arrival_${side}_rise]
  if {![string is double -strict $time] || abs($time) > 1e20} { return "" }
  return $time
}

proc verdict {passed} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {$::estimate} {
    puts "note: a level was read without parasitics, so its wires have no delay and every figure is an estimate"
    set word "ESTIMATE $word"
  }
  puts $word
  exit [expr {!$passed}]
}
