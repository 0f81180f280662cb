# ============================================================================
# pin_order.tcl : tile pin order table of both revisions
# ============================================================================
# Environment: ODB (a placed tile), REVISION (base or eco), OUT (an
# reStructuredText file, which the base revision starts and the ECO
# revision ends). Pins are listed along each edge, west to east or south to
# north, with bit runs folded into one row.

# Pins of the die, as {edge position name layer}
proc tile_pins {} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set pins  {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box yMin] <= [$die yMin]} {
                    set edge south; set position $x
                } elseif {[$box yMax] >= [$die yMax]} {
                    set edge north; set position $x
                } elseif {[$box xMin] <= [$die xMin]} {
                    set edge west;  set position $y
                } else {
                    set edge east;  set position $y
                }
                lappend pins [list $edge $position [$bterm getName] [[$box getTechLayer] getName]]
            }
        }
    }
    return $pins
}

proc split_name {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        return [list $bus $bit]
    }
    return [list $name ""]
}

# Length of the run from i in which k buses take turns, each bit one more
# (or one less) than in the round before
proc run_length {names i k step} {
    set count [llength $names]
    if {$i + $k > $count} {
        return 0
    }
    set buses {}
    lassign [split_name [lindex $names $i]] - first
    if {$first eq ""} {
        return 0
    }
    for {set m 0} {$m < $k} {incr m} {
        lassign [split_name [lindex $names [expr {$i + $m}]]] bus bit
        if {$bit ne $first || $bus in $buses} {
            return 0
        }
        lappend buses $bus
    }
    set length $k
    while {$i + $length < $count} {
        set m     [expr {$length % $k}]
        set round [expr {$length / $k}]
        lassign [split_name [lindex $names [expr {$i + $length}]]] bus bit
        if {$bus ne [lindex $buses $m] || $bit eq "" || $bit != $first + $step * $round} break
        incr length
    }
    return [expr {$length - $length % $k}]
}

# Rows {edge first last count layers text} of one revision
proc fold {pins} {
    set rows {}
    foreach edge {south east north west} {
        set along [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
        set names {}
        foreach pin $along {
            lappend names [lindex $pin 2]
        }
        set i 0
        while {$i < [llength $along]} {
            set best 1
            set turns 1
            set step 1
            foreach k {1 2 3 4} {
                foreach direction {1 -1} {
                    set length [run_length $names $i $k $direction]
                    if {$length >= 2 * $k && $length > $best} {
                        set best  $length
                        set turns $k
                        set step  $direction
                    }
                }
            }
            set part [lrange $along $i [expr {$i + $best - 1}]]
            set layers [lsort -unique [lmap pin $part {lindex $pin 3}]]
            if {$best == 1} {
                set text [lindex $names $i]
            } else {
                set buses {}
                for {set m 0} {$m < $turns} {incr m} {
                    lappend buses [lindex [split_name [lindex $names [expr {$i + $m}]]] 0]
                }
                lassign [split_name [lindex $names $i]] - low
                set high [expr {$low + $step * ($best / $turns - 1)}]
                set text "[join $buses {, }] \[$low:$high\]"
                if {$turns > 1} {
                    append text " in turn"
                }
            }
            lappend rows [list $edge [lindex $part 0 1] [lindex $part end 1] $best [join $layers " "] $text]
            incr i $best
        }
    }
    return $rows
}

proc table {rows} {
    set widths {5 8 8 5 6 56}
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    lappend lines [format "%-5s  %-8s  %-8s  %-5s  %-6s  %s" Edge "From um" "To um" Pins Layer Order]
    lappend lines $rule
    foreach row $rows {
        lassign $row edge first last count layers text
        lappend lines [format "%-5s  %8.3f  %8.3f  %5d  %-6s  %s" $edge \
            [expr {$first / 1000.0}] [expr {$last / 1000.0}] $count $layers $text]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

read_db $::env(ODB)
set pins [tile_pins]

if {$::env(REVISION) eq "base"} {
    set out [open $::env(OUT) w]
    puts $out "..
   Generated by flow/router_tile/pin_order.tcl (make pins-router_tile) from the
   placed tile of each revision. Do not edit.

==========================================
Kemmerer-RTR Tile Pin Orders (run r11)
==========================================

The tables give the tile's pins of the base and the ECO revision along each
edge, west to east on the south and north edges and south to north on the
west and east edges. A row folds a run of bits: buses named together take
turns, bit by bit, from the first bit to the last. Positions are pin centres
from the die's lower left corner. Only the local port's pins differ between
the revisions.
"
    set title  "Base revision"
    set phrase "base revision"
} else {
    set out [open $::env(OUT) a]
    set title  "ECO revision"
    set phrase "ECO revision"
}
puts $out "$title\n[string repeat - [string length $title]]\n"
puts $out "The table gives the [llength $pins] signal pins of the $phrase.\n"
puts $out [table [fold $pins]]
puts $out ""
close $out
