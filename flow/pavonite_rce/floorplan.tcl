source [file join [file dirname [info script]] outline.tcl]

# outline from the partitions
# The core fills the die: partitions stand on the south and east edges, and the pins sit on the
# die edge of the west channel and the spine.
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)

utl::report "partition [format %.3f $partition_width] x [format %.3f $partition_height] um, pins from [format %.3f $pin_low] to [format %.3f $pin_high] um"
utl::report "outline [format %.3f $die_width] x [format %.3f $die_height] um, spine [format %.3f $spine_width] um"
utl::report "channels west [format %.3f $west_channel], middle [format %.3f $middle_channel], north [format %.3f $north_channel] um"
