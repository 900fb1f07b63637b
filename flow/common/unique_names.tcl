# Instances that share a net's name, which a Verilog module can't hold: the clock tree's branch
# and delay buffers and the ECO's SRAM clock delay buffers are named after the nets they drive.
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
