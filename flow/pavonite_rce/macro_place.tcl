source [file join [file dirname [info script]] outline.tcl]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# partitions
dict for {name origin} $partition_origin {
  lassign $origin x y orientation
  place_macro -macro_name [[find_macro $name] getName] -location [list $x $y] -orientation $orientation
}

# volume table
# North end of the spine against the right partitions, pins facing west to the spine logic and
# the AHB side.
set inst [find_macro *u_volume_table*u_macro]
lassign [macro_size $inst] width height
set x [expr {$right_x - $width}]
set y [snap_down [expr {$upper_y + $partition_height - $height}] $grid_y]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0

# descriptor queue
# Middle of the spine against the left partitions, mirrored so that its pins face the spine logic.
set inst [find_macro *u_desc_queue*u_macro]
lassign [macro_size $inst] width height
set y [snap_near [expr {$band_center - $height / 2.0}] $grid_y]
place_macro -macro_name [$inst getName] -location [list $spine_x0 $y] -orientation MY

# completion queue
# North end of the spine against the left partitions, mirrored so that its pins face the spine,
# beside the north channel that takes the cpl_ port west. Beside the descriptor queue in the
# middle of the spine it would leave only a 20 um gap for the vertical buses between the partition
# pairs, which global route cannot clear of overflow.
set inst [find_macro *u_completion_queue*u_macro]
lassign [macro_size $inst] width height
set y [snap_down [expr {$upper_y + $partition_height - $height}] $grid_y]
place_macro -macro_name [$inst getName] -location [list $spine_x0 $y] -orientation MY

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    utl::report "[$inst getName] [$inst getOrient] at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  }
}
