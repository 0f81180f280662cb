# ============================================================================
# channels.tcl : top-level channel widths between partitions
# ============================================================================

set limit      $::env(LIMIT)
set partitions $::env(PARTITIONS)

proc give_up {text} {
    puts "channels: FAIL ($text)"
    exit 1
}

if {[info exists ::env(ODB)]} {
    if {![file exists $::env(ODB)]} {
        give_up "database $::env(ODB) is missing"
    }
    read_db $::env(ODB)
} else {
    foreach lef $::env(LEFS) {
        if {![file exists $lef]} {
            give_up "LEF $lef is missing"
        }
        read_lef $lef
    }
    if {![file exists $::env(DEF)]} {
        give_up "DEF $::env(DEF) is missing"
    }
    read_def $::env(DEF)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "no design was read"
}

set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Partition outlines
# ----------------------------------------------------------------------------
set boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $partitions} {
        if {![$inst isPlaced]} {
            give_up "[$inst getName] is not placed"
        }
        set box [$inst getBBox]
        dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
if {[dict size $boxes] < 2} {
    give_up "[dict size $boxes] partitions of [join $partitions {, }] found"
}
set die [$block getDieArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

# ----------------------------------------------------------------------------
# Named regions
# ----------------------------------------------------------------------------
# The tile's four regions, from the partitions as placed: west and east at
# the ends of the switch row, south and north between the two ports of a row.
proc edge_of {boxes name index} {
    if {![dict exists $boxes $name]} {
        give_up "no partition $name for the named regions"
    }
    return [lindex [dict get $boxes $name] $index]
}

# REGIONS may give them instead, as {name x1 y1 x2 y2 ...} in um
if {[info exists ::env(REGIONS)]} {
    set regions $::env(REGIONS)
} else {
    lassign $die_box die_x1 die_y1 die_x2 die_y2
    set row_low  [expr {max([edge_of $boxes u_port_w 3], [edge_of $boxes u_port_s 3])}]
    set row_high [expr {min([edge_of $boxes u_port_n 1], [edge_of $boxes u_port_e 1])}]
    set regions [list \
        west_region  $die_x1 $row_low [edge_of $boxes u_switch 0] $row_high \
        east_region  [edge_of $boxes u_switch 2] $row_low $die_x2 $row_high \
        south_region [edge_of $boxes u_port_w 2] $die_y1 [edge_of $boxes u_port_s 0] [edge_of $boxes u_switch 1] \
        north_region [edge_of $boxes u_port_n 2] [edge_of $boxes u_switch 3] [edge_of $boxes u_port_e 0] $die_y2]
}
foreach {region_name rx1 ry1 rx2 ry2} $regions {
    puts [format "region  %s: %.2f %.2f to %.2f %.2f um" $region_name $rx1 $ry1 $rx2 $ry2]
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {min($ax2, $bx2) - max($ax1, $bx1) > 0.01 && min($ay2, $by2) - max($ay1, $by1) > 0.01}]
}

# ----------------------------------------------------------------------------
# Gaps in front of each partition side
# ----------------------------------------------------------------------------
# Each side is cut where other partitions' spans begin and end. Each piece
# faces the nearest partition across it, or the die edge, and the gap
# between them is a channel unless it reaches into a named region.
set failed   0
set channels 0
set widest   0.0
dict for {name box} $boxes {
    lassign $box x1 y1 x2 y2
    foreach side {left right bottom top} {
        set along   [expr {$side in {left right} ? {1 3} : {0 2}}]
        set across  [expr {$side in {left right} ? 0 : 1}]
        set start   [lindex $box [lindex $along 0]]
        set end     [lindex $box [lindex $along 1]]
        set edge    [lindex $box [expr {$side in {left bottom} ? $across : $across + 2}]]
        set outward [expr {$side in {left bottom} ? -1 : 1}]
        set die_edge [lindex $die_box [expr {$outward < 0 ? $across : $across + 2}]]

        set cuts [list $start $end]
        dict for {other other_box} $boxes {
            if {$other eq $name} continue
            foreach position [list [lindex $other_box [lindex $along 0]] [lindex $other_box [lindex $along 1]]] {
                if {$position > $start && $position < $end} {
                    lappend cuts $position
                }
            }
        }
        set cuts [lsort -real -unique $cuts]
        foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
            if {$to - $from < 0.01} continue
            set gap   [expr {abs($die_edge - $edge)}]
            set facing "the die edge"
            dict for {other other_box} $boxes {
                if {$other eq $name} continue
                set o_start [lindex $other_box [lindex $along 0]]
                set o_end   [lindex $other_box [lindex $along 1]]
                if {$o_start >= $to || $o_end <= $from} continue
                set o_edge [lindex $other_box [expr {$outward < 0 ? $across + 2 : $across}]]
                set distance [expr {($o_edge - $edge) * $outward}]
                if {$distance >= 0 && $distance < $gap} {
                    set gap $distance
                    set facing $other
                }
            }
            if {$gap < 0.001} continue
            set far [expr {$edge + $outward * $gap}]
            if {$across == 0} {
                set rectangle [list [expr {min($edge, $far)}] $from [expr {max($edge, $far)}] $to]
            } else {
                set rectangle [list $from [expr {min($edge, $far)}] $to [expr {max($edge, $far)}]]
            }
            set region ""
            foreach {region_name rx1 ry1 rx2 ry2} $regions {
                if {[overlaps $rectangle [list $rx1 $ry1 $rx2 $ry2]]} {
                    set region $region_name
                    break
                }
            }
            set text [format "%s %s side, %.2f to %.2f um: %.3f um to %s" $name $side $from $to $gap $facing]
            if {$region ne ""} {
                puts "region  $text (in $region)"
                continue
            }
            incr channels
            set widest [expr {max($widest, $gap)}]
            if {$gap > $limit + 0.001} {
                puts "FAIL    $text"
                set failed 1
            } else {
                puts "ok      $text"
            }
        }
    }
}

if {$failed} {
    puts [format "channels: FAIL (a channel over %s um; widest %.3f um)" $limit $widest]
    exit 1
}
puts [format "channels: PASS (%d channels, widest %.3f um, at most %s um)" $channels $widest $limit]
