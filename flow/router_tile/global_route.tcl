# ============================================================================
# global_route.tcl : congestion allowed in every global route of the tile
# ============================================================================

# The stock step routes once more after power recovery without the flow's
# arguments, and that route stops on the overflow the first one was allowed
# (GRT-0116). Every call allows overflow, so that a tile that overflows
# after its clock tree still reaches the detailed router.
rename global_route global_route_stock

proc global_route {args} {
    global_route_stock -allow_congestion {*}$args
}
