# ============================================================================
# global_place_done.tcl : tile port buffers, scan stitching and supplies
# ============================================================================

# ----------------------------------------------------------------------------
# Port buffers of the north and south edges
# ----------------------------------------------------------------------------
# The global placer puts the port buffers of the N and S links where the
# links turn, in the channels and the central regions, so that the routes
# between pin and buffer and between buffer and partition each take a turn
# through a channel. Each buffer goes back to its pin here, in the strip
# along the edge. The local port's buffers stand in the south strip in a
# 32 um band where their group drops straight over its port, the same band
# as the pins of the revision that needs no sideways move: local_in under
# its switch group, local_out east of the S link. Only the last leg of the
# other group, buffer to tile pin, then runs sideways, along the strip.
# Rows are taken in turn so that legalization moves no buffer far.
set block [ord::get_db_block]
set die   [$block getDieArea]
set row   270

proc centre_x {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc port_buffer {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [$iterm getInst]
    }
    if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
        return ""
    }
    return [lindex $cells 0]
}

# The switch pin on the buffer's other net, if any
proc switch_pin {buffer port_net} {
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $port_net || [$net getSigType] ne "SIGNAL"} continue
        foreach sink [$net getITerms] {
            if {[[$sink getInst] getName] eq "u_switch"} {
                return $sink
            }
        }
    }
    return ""
}

set moves {}
set local {}
set link_end 0
foreach bterm [$block getBTerms] {
    set buffer [port_buffer $bterm]
    if {$buffer eq ""} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMin] <= [$die yMin]} {
        set edge south
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
    } else {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^local_(in|out)_} $name -> direction]} {
        set pin [switch_pin $buffer [$bterm getNet]]
        dict lappend local $direction [list [centre_x [$pin getBBox]] $buffer]
        continue
    }
    if {[regexp {^s_(in|out)_} $name]} {
        set link_end [expr {max($link_end, [$box xMax])}]
    }
    lappend moves [list $edge link [centre_x $box] $buffer]
}

# Each local group spread over its band in the order of its switch pins
set band 32000
foreach direction {in out} {
    set group [lsort -integer -index 0 [dict get $local $direction]]
    if {$direction eq "in"} {
        set start [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2 - $band / 2}]
    } else {
        set start [expr {$link_end + 2000}]
    }
    set step [expr {double($band) / [llength $group]}]
    set i 0
    foreach entry $group {
        lappend moves [list south local [expr {round($start + $i * $step)}] [lindex $entry 1]]
        incr i
    }
}

# First row and row count of each kind, counted inwards from the edge: the
# local buffers stand behind the link buffers in the south strip
set rows {south,link {1 8} south,local {10 16} north,link {1 10}}
set placed 0
foreach key [dict keys $rows] {
    lassign [split $key ,] edge class
    lassign [dict get $rows $key] first count
    set i 0
    foreach move [lsort -integer -index 2 [lsearch -all -inline -index 0 [lsearch -all -inline -index 1 $moves $class] $edge]] {
        lassign $move - - x buffer
        set k [expr {$first + $i % $count}]
        if {$edge eq "south"} {
            set y [expr {$k * $row}]
        } else {
            set y [expr {[$die yMax] - ($k + 1) * $row}]
        }
        set width [[$buffer getMaster] getWidth]
        $buffer setLocation [expr {$x - $width / 2}] $y
        $buffer setPlacementStatus PLACED
        incr i
        incr placed
    }
}
utl::info FLW 970 "$placed port buffers moved to the north and south strips."

# ----------------------------------------------------------------------------
# Scan and supplies
# ----------------------------------------------------------------------------
source $::env(PROJECT)/flow/common/global_place_done.tcl
