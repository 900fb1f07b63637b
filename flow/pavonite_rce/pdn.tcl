source [file join [file dirname [info script]] outline.tcl]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps
# Each rail has a bump every 40 um in both directions, VSS offset from VDD by 20 um. The M9 straps
# run under the bump columns, centred on the die, two under each 16 um pad.
set bump_pitch 40.0
set bump_pad 16.0
set strap_columns [expr {int(floor(($die_width - $bump_pad) / ($bump_pitch / 2.0))) + 1}]
set first_column [expr {($die_width - ($strap_columns - 1) * $bump_pitch / 2.0) / 2.0}]

# standard cell grid up to the bumps
# Over a partition the grid starts at M7, whose straps join the partition's M6 supply pins.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each partition draws about 67 mA a rail through these straps into its M6 pins, and one strap a
# rail on each of M7 (10.8 um pitch), M8 and M9 lets the drop at the lower partitions pass 3%. M7
# therefore has twice the straps, which feed the partition's M6 pins twice as often, and M8 and M9
# have two straps a rail 5.2 um apart, since neither layer allows a wire over 2 um wide.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
foreach offset {1.6 6.8} {
  add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset $offset
}
foreach offset {-3.9 1.3} {
  add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2.0 - 1.6}] -pitch $bump_pitch \
    -offset [expr {$first_column - 0.8 + $offset}]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch stand 34 nm apart, against the 45 nm of the via spacing rules. A
# pitch of 0.34 um across the M7 strap and 0.08 um along it keeps every cut clear of them.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# V8 cuts at the default pitch break the layout's wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs
# Their supply pins are M4 bars under the core grid's M5 straps.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}

# partitions
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells stripe_channel
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
