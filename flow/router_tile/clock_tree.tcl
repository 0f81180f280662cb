# ============================================================================
# clock_tree.tcl : tile clock tree setup
# ============================================================================

source $::env(PROJECT)/flow/common/clock_tree.tcl

# The legalizer after the tree gets the placement stage's reach, since the
# rows under the links' turns are cut and a clock buffer dropped over a
# channel has no row within the default 27 um. The flow clears the
# placement stage's own variable here, so the reach comes under a name of
# the project's.
rename detailed_placement detailed_placement_stock
proc detailed_placement {args} {
    detailed_placement_stock -max_displacement $::env(TILE_PLACE_REACH) {*}$args
}
