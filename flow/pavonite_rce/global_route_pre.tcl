# scan enable and test mode trees
# The repairs up to placement read the functional SDC, in which case analysis holds scan_en and
# test_mode constant, so their nets were never buffered and the global router met scan_en with
# 10,616 pins. The clock tree stage leaves the flow SDC loaded, with both free, and repair_design
# now buffers them.
estimate_parasitics -placement
report_net scan_en
repair_design -verbose
detailed_placement
check_placement -verbose

# clock wire spacing
# With the double spacing on every clock net, global route disabled the rule net by net for 30
# rounds and did not converge (top_cts_01 and top_cts_02). The rule stays on the nets that drive
# only other clock cells, and leaves the leaf nets and the delay chains.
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
