# ============================================================================
# handoff_views.tcl : one corner's LEF and Liberty for the hand-off
# ============================================================================

# Partitions at the session's corner
if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach view $::env(BLOCK_VIEWS) {
        read_liberty ${view}_$::env(CORNER).lib
    }
}

# The tile's SDC sets its input drivers even with SDC_NO_DRIVERS. They are
# dropped here and not in the SDC, which is an input of every tile stage,
# so that the hand-off does not lay the tile out again.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

source $::env(PROJECT)/flow/common/abstract.tcl
