# ============================================================================
# detail_route.tcl : tile settings before detailed routing
# ============================================================================
# The partitions' M6 obstruction goes back into their masters
# (partition_obstruction.tcl). The global router was given M8 as its top
# signal layer, with no capacity, only so that it keeps M7 open over the
# partitions (fastroute.tcl). The detailed router takes its layers from the
# same setting, and in run r25 it put 70 nets on M8 among the grid's
# straps, which carry the bumps' current. Its range ends at M7 here, and
# the few global route guides on M8 (9 in run r25, on the constant bits of
# the N and S sideband outputs) move down to M7 with it, since the router
# reads no guide above its top layer.

source [file join [file dirname [info script]] partition_obstruction.tcl]

proc lower_guides {top_name} {
    set top [[ord::get_db_tech] findLayer $top_name]
    set lowered 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getRoutingLevel] <= [$top getRoutingLevel]} continue
            set box [$guide getBox]
            odb::dbGuide_destroy $guide
            odb::dbGuide_create $net $top $top $box 0
            incr lowered
        }
    }
    utl::info FLW 962 "$lowered global route guides above $top_name moved down to it."
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
lower_guides $::env(MAX_ROUTING_LAYER)
