# ============================================================================
# route_study.tcl : tile global route and channel use per bus
# ============================================================================
# Environment: ODB (a placed tile), OUT (a folder), optionally ITERATIONS
# (the router's rounds against congestion, 50 by default). Writes
# route.guide, congestion.rpt, channels.rpt and areas.rpt there; the
# router's own table gives the overflow per layer.


read_db $::env(ODB)
set block [ord::get_db_block]
set out   $::env(OUT)
file mkdir $out
file delete $out/congestion.rpt

source [file join [file dirname [info script]] fastroute.tcl]
set iterations [expr {[info exists ::env(ITERATIONS)] ? $::env(ITERATIONS) : 50}]
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt \
    -congestion_iterations $iterations -allow_congestion -verbose

# The router writes no report when nothing overflows
if {![file exists $out/congestion.rpt]} {
    close [open $out/congestion.rpt w]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Each row gap of the tile as {name y_low y_high}, from the partitions as
# placed
proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [box_of u_port_w] - south_low  - south_top
lassign [box_of u_switch] - switch_low - switch_top
lassign [box_of u_port_n] - north_low  - north_top
set die_top [[$block getDieArea] yMax]
set channels [list \
    [list "south strip"   0           $south_low] \
    [list "south channel" $south_top  $switch_low] \
    [list "north channel" $switch_top $north_low] \
    [list "north strip"   $north_top  $die_top]]

# Horizontal tracks of a channel after the 0.25 adjustment
proc channel_tracks {low high} {
    set tracks 0.0
    foreach {layer pitch} {M2 36 M4 48 M6 64} {
        set tracks [expr {$tracks + ($high - $low) / double($pitch)}]
    }
    return [expr {int($tracks * 0.75)}]
}

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------
# A net is in a bus if it reaches a tile port or a partition pin of the bus,
# so that the nets on both sides of a port buffer count.
set buses {
    local_in   {local_in_*}  {u_switch local_in_*}
    local_out  {local_out_*} {u_switch local_out_*}
    n_link     {n_in_* n_out_*} {u_port_n link_*}
    e_link     {e_in_* e_out_*} {u_port_e link_*}
    s_link     {s_in_* s_out_*} {u_port_s link_*}
    w_link     {w_in_* w_out_*} {u_port_w link_*}
}

proc bus_of {net} {
    global buses
    foreach bterm [$net getBTerms] {
        foreach {bus ports pins} $buses {
            foreach pattern $ports {
                if {[string match $pattern [$bterm getName]]} {
                    return $bus
                }
            }
        }
    }
    foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        foreach {bus ports pins} $buses {
            lassign $pins owner pattern
            if {$inst eq $owner && [string match $pattern [[$iterm getMTerm] getName]]} {
                return $bus
            }
        }
    }
    return ""
}

# Horizontal guide spans of each bus in each channel, as {x_low x_high}
set spans      {}
set horizontal {M2 M4 M6}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set bus [bus_of $net]
    if {$bus eq ""} continue
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni $horizontal} continue
        set box [$guide getBox]
        if {[$box dx] <= [$box dy]} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach channel $channels {
            lassign $channel name low high
            if {$y > $low && $y < $high} {
                dict lappend spans "$bus $name" [list [$box xMin] [$box xMax] [$net getId]]
            }
        }
    }
}

# Largest count of a bus's nets across one cut of the channel
proc peak_crossing {entries} {
    set cuts {}
    foreach entry $entries {
        lassign $entry low high
        lappend cuts [expr {($low + $high) / 2}] [expr {$low + 1}] [expr {$high - 1}]
    }
    set peak 0
    set where 0
    foreach cut [lsort -unique -integer $cuts] {
        set nets {}
        foreach entry $entries {
            lassign $entry low high id
            if {$low < $cut && $cut < $high} {
                dict set nets $id 1
            }
        }
        if {[dict size $nets] > $peak} {
            set peak  [dict size $nets]
            set where $cut
        }
    }
    return [list $peak $where]
}

set report [open $out/channels.rpt w]
puts $report [format "%-10s %-14s %7s %7s %6s %9s" bus channel nets tracks use at_x_um]
foreach {bus ports pins} $buses {
    foreach channel $channels {
        lassign $channel name low high
        if {![dict exists $spans "$bus $name"]} continue
        lassign [peak_crossing [dict get $spans "$bus $name"]] peak where
        set tracks [channel_tracks $low $high]
        puts $report [format "%-10s %-14s %7d %7d %5.0f%% %9.1f" $bus $name $peak $tracks \
            [expr {100.0 * $peak / $tracks}] [expr {$where / 1000.0}]]
    }
}
close $report
puts [exec cat $out/channels.rpt]

# ----------------------------------------------------------------------------
# Overflow by area
# ----------------------------------------------------------------------------
# Each congested GCell of the router's report goes to the partition, region,
# channel or strip that holds its centre. congestion.txt gets the outlines
# and the congested GCells for the picture (congestion_image.py).
set areas {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend areas [concat [$inst getName] [box_of [$inst getName]]]
    }
}
set die [$block getDieArea]
lassign [box_of u_port_w] - - south_east
lassign [box_of u_port_s] south_west
lassign [box_of u_switch] switch_west - switch_east
lappend areas \
    [list "south region" $south_east 0 $south_west $switch_low] \
    [list "north region" $south_east $switch_top $south_west [$die yMax]] \
    [list "west region"  0 $south_top $switch_west $north_low] \
    [list "east region"  $switch_east $south_top [$die xMax] $north_low]
foreach channel $channels {
    lassign $channel name low high
    lappend areas [list $name 0 $low [$die xMax] $high]
}

proc area_of {x y} {
    global areas
    foreach area $areas {
        lassign $area name x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return $name
        }
    }
    return "other"
}

set dump [open $out/congestion.txt w]
puts $dump "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach area $areas {
    if {[llength [lindex $area 0]] == 1 && [string match u_* [lindex $area 0]]} {
        puts $dump "partition [lrange $area 1 4]"
    }
}
set totals {}
set file [open $out/congestion.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {violation type: (\S+)} $line -> direction]} continue
    if {[regexp {overflow:([0-9]+)} $line -> overflow]} continue
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x1 y1 x2 y2]} {
        set name [area_of [expr {($x1 + $x2) * 500}] [expr {($y1 + $y2) * 500}]]
        dict incr totals "$name|$direction" $overflow
        puts $dump [format "overflow %d %d %d %d %d" [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] \
            [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}] $overflow]
    }
}
close $file
close $dump

set report [open $out/areas.rpt w]
puts $report [format "%-34s %-10s %8s" area direction overflow]
foreach key [lsort [dict keys $totals]] {
    lassign [split $key |] name direction
    puts $report [format "%-34s %-10s %8d" $name $direction [dict get $totals $key]]
}
close $report
puts [exec cat $out/areas.rpt]
