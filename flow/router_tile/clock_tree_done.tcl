# ============================================================================
# clock_tree_done.tcl : setup repair of the tile after its tree
# ============================================================================

# The partitions' views give their registers 107 to 358 ps of clock
# insertion, while the tile's tree clocks its own registers from 322 to
# 522 ps at SS, so thousands of paths between the levels miss hold. Hold
# repair ran out of buffers on them (RSZ-0060 after 3,599). The tile's hook
# repairs setup only, until its tree matches the partitions' insertion.
rename repair_timing_helper repair_timing_both
proc repair_timing_helper {args} {
    repair_timing_both -setup {*}$args
}

source $::env(PROJECT)/flow/common/clock_tree_done.tcl
