# ============================================================================
# partition_obstruction.tcl : the partitions' M6 obstruction back in place
# ============================================================================
# The tile is placed and globally routed over routing views of the
# partitions without their M6 obstruction (routing_view.tcl), since the
# global router would otherwise take away about half of M7 over them; a
# routing blockage of each outline stands in. Before the detailed router
# the obstruction is copied back into each partition's master from the
# partition's own abstract, so that the database's masters are the
# hand-off LEFs again: the detailed router sees them, and sign-off's
# macros and lvs checks compare the partitions' layouts with them.
#
# Environment: PORT_VIEWS and SWITCH_VIEWS (the views' stems).

proc lef_obstruction {file macro layer} {
    set channel [open $file]
    set rects {}
    set in_macro 0
    set in_obs 0
    set current ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            set in_macro [expr {$name eq $macro}]
        } elseif {$in_macro && [regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> current]} {
        } elseif {$in_obs && $current eq $layer &&
                  [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            lappend rects [list $x1 $y1 $x2 $y2]
        }
    }
    close $channel
    return $rects
}

proc restore_partition_obstruction {} {
    set db    [ord::get_db]
    set tech  [$db getTech]
    set layer [$tech findLayer M6]
    set units [$tech getDbUnitsPerMicron]
    foreach {master stem} [list router_port $::env(PORT_VIEWS) router_switch $::env(SWITCH_VIEWS)] {
        set cell [$db findMaster $master]
        if {$cell eq "NULL"} {
            error "partition master $master is not in the database"
        }
        set present 0
        foreach box [$cell getObstructions] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                incr present
            }
        }
        if {$present > 0} {
            utl::info FLW 950 "$master already has $present M6 obstructions"
            continue
        }
        set rects [lef_obstruction $stem.lef $master M6]
        if {[llength $rects] == 0} {
            error "$stem.lef gives $master no M6 obstruction"
        }
        foreach rect $rects {
            lassign $rect x1 y1 x2 y2
            odb::dbBox_create $cell $layer [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] \
                [expr {round($x2 * $units)}] [expr {round($y2 * $units)}]
        }
        utl::info FLW 951 "$master: [llength $rects] M6 obstructions from [file tail $stem.lef]"
    }
}

restore_partition_obstruction
