# The descriptor and completion handshakes have 420 ps inside the block, and their last gates
# also take the raw core reset and its first two stages from the south edge. The placer leaves
# those gates between the two pins, so they and their port_open flops are moved beside the west
# pin before legalization, and so is the completion head's valid flop with its next-state logic.
# The raw reset then crosses the die on a path of its own, bounded by its set_max_delay.
set block [ord::get_db_block]
foreach port {cpl_valid desc_ready} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {[$box xMax] + 3000}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set front [list [$bterm getNet]]
  set moved 0
  for {set depth 0} {$depth < 10 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential] && ![string match *port_open* [$inst getName]] && ![string match *port_valid* [$inst getName]]} {
          continue
        }
        # cells that also drive elsewhere, such as the reset's input buffers, stay where they are
        if {![$master isSequential] && [llength [$net getITerms]] > 3} {
          continue
        }
        $inst setLocation $x $y
        incr moved
        # a valid flop brings the logic of its next state along, which takes the ready input
        if {[$master isSequential]} {
          if {[string match *port_valid* [$inst getName]] && [[$inst findITerm D] getNet] ne "NULL"} {
            lappend next [[$inst findITerm D] getNet]
          }
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set front $next
  }
  utl::info FLW 940 "$port: $moved cells moved beside the pin"
}
