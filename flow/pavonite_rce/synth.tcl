source $::env(COMMON_FLOW)/scan_swap.tcl

# The swap recreates every flop, which drops them from the exceptions read before it, so the
# stage hands on the source constraints for the next stage to read afresh.
proc ::orfs_write_sdc {output_file} {
  file copy -force $::env(SDC_FILE) $output_file
}
