# The platform gives M8 and M9 no resistance, which stops the power grid analysis of the final
# report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Instances that share a net's name, which a Verilog module can't hold: the clock tree's branch
# and delay buffers were named after the nets that they drive.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[[ord::get_db_block] findNet $name] eq "NULL"} {
    continue
  }
  set new ${name}_cell
  if {[[ord::get_db_block] findInst $new] ne "NULL"} {
    error "instance $name shares a net's name, and $new is taken"
  }
  $inst rename $new
  incr renamed
}
utl::info FLW 950 "$renamed instances that shared a net's name renamed"
