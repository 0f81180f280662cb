# ============================================================================
# detail_route.tcl : clock nets on the default rule before detailed routing
# ============================================================================
# The tree's root nets carry double spacing. Along a pin edge, where every
# M3 track holds a pin, that rule cannot be met, and the port's fabric_clk
# net kept three spacing and short markers there through 20 iterations.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
