# scan enable and test mode trees
# The repairs up to placement read the functional SDC, in which case analysis holds scan_en and
# test_mode constant, so their nets reach this stage unbuffered, scan_en with some ten thousand
# pins. The clock tree stage leaves the flow SDC loaded, with both free, so repair_design buffers
# them here.
estimate_parasitics -placement
report_net scan_en
repair_design -verbose
detailed_placement
check_placement -verbose

# clock wire spacing
# With the double spacing on every clock net, global route gives up the rule net by net over many
# rounds and does not converge. The rule stays on the nets that drive only other clock cells, and
# leaves the leaf nets and the delay chains.
set released 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set leaf [string match clktune_* [$net getName]]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]))} {
      set leaf 1
    }
  }
  if {$leaf} {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 941 "clock spacing rule taken off $released leaf and delay nets"
