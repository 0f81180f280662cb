# ============================================================================
# clock_tree.tcl : tile fabric clock trunk and taps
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

# ----------------------------------------------------------------------------
# Shared helpers
# ----------------------------------------------------------------------------
# ORFS sources both hooks inside a procedure, so their shared state lives
# in the global namespace.
set ::tile_block    [ord::get_db_block]
set ::tile_clock    fabric_clk
set ::trunk_master  [lindex $::env(CTS_BUF_LIST) 0]
set ::trunk_span    80.0
set ::trunk_nets    {}
set ::register_taps {}
set ::dbu           [$::tile_block getDbUnitsPerMicron]

proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {iterm} {
    box_center [$iterm getBBox]
}

proc port_center {} {
    box_center [[lindex [[$::tile_block findBTerm $::tile_clock] getBPins] 0] getBBox]
}

# Fence whose box holds a point, or NULL
proc fence_at {x y} {
    foreach region [$::tile_block getRegions] {
        if {[string match keep_out_* [$region getName]]} continue
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $region
            }
        }
    }
    return NULL
}

# A clock buffer that stands in a fence joins it, or the legalizer would
# push it to the fence's edge. One that moves leaves its old fence first.
proc join_fence_at {inst x y} {
    set old [$inst getRegion]
    if {$old ne "NULL"} {
        $old removeInst $inst
        foreach group [$::tile_block getGroups] {
            if {[$group getName] eq [$old getName]} {
                $group removeInst $inst
            }
        }
    }
    set fence [fence_at $x $y]
    if {$fence eq "NULL"} return
    $fence addInst $inst
    foreach group [$::tile_block getGroups] {
        if {[$group getName] eq [$fence getName]} {
            $group addInst $inst
        }
    }
}

# A clock buffer goes to the nearest row site, so that the arrivals that
# place it are those after legalization
proc place_at {inst x y} {
    set cell [$inst getMaster]
    set x [expr {int(round($x - [$cell getWidth] / 2))}]
    set y [expr {int(round($y - [$cell getHeight] / 2))}]
    set best ""
    foreach row [$::tile_block getRows] {
        set box [$row getBBox]
        if {[$box dx] < [$cell getWidth]} continue
        set site [[$row getSite] getWidth]
        set row_x [expr {min([$box xMax] - [$cell getWidth], max([$box xMin], $x))}]
        set row_x [expr {[$box xMin] + ($row_x - [$box xMin]) / $site * $site}]
        set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set location [list $row_x [$box yMin]]
        }
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
}

proc new_buffer {master name source x y} {
    set buffer [odb::dbInst_create $::tile_block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::tile_block [regsub {^clkbuf_} $name clknet_]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    place_at $buffer $x $y
    join_fence_at $buffer $x $y
    return $net
}

# Point at a given length along a path that runs first vertically, then
# horizontally
proc along_path {from to length} {
    lassign $from x1 y1
    lassign $to x2 y2
    set rise [expr {abs($y2 - $y1)}]
    if {$length <= $rise} {
        return [list $x1 [expr {$y1 + ($y2 > $y1 ? $length : -$length)}]]
    }
    set run [expr {$length - $rise}]
    list [expr {$x1 + ($x2 > $x1 ? $run : -$run)}] $y2
}

proc path_length {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    expr {abs($x2 - $x1) + abs($y2 - $y1)}
}

# ----------------------------------------------------------------------------
# Partition clock pins
# ----------------------------------------------------------------------------
set port_net [[$::tile_block findBTerm $::tile_clock] getNet]
set ::partition_pins {}
foreach inst [$::tile_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $::tile_clock]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    $pin disconnect
    lappend ::partition_pins $pin
}

set switch_box ""
set row_pins {north {} south {}}
foreach pin $::partition_pins {
    if {[[[$pin getInst] getMaster] getName] eq "router_switch"} {
        set switch_pin $pin
        set switch_box [[$pin getInst] getBBox]
    }
}
lassign [box_center $switch_box] - switch_middle
foreach pin $::partition_pins {
    if {$pin eq $switch_pin} continue
    lassign [pin_center $pin] - y
    dict lappend row_pins [expr {$y > $switch_middle ? "north" : "south"}] $pin
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Each row's tap stands midway between its two port pins, in the middle of
# the channel between their edge and the switch.
set taps {}
dict for {side pins} $row_pins {
    lassign [pin_center [lindex $pins 0]] x1 y1
    lassign [pin_center [lindex $pins 1]] x2 y2
    set edge [expr {$side eq "north" ? [$switch_box yMax] : [$switch_box yMin]}]
    dict set taps $side [list [expr {($x1 + $x2) / 2}] [expr {(($y1 + $y2) / 2 + $edge) / 2}]]
    set branch_length [path_length [list $x1 $y1] [dict get $taps $side]]
}

# ----------------------------------------------------------------------------
# Root and trunk
# ----------------------------------------------------------------------------
# The root stands beside the clock pin and drives a wire down the west
# region to the split, where a trunk buffer for each tap starts. The split
# is first placed so that both trunks have the same length: they then carry
# the same buffers and wire, and track each other from corner to corner.
# The hook after the tree moves it to balance the taps' loads.
lassign [port_center] port_x port_y
set ::fabric_taps $taps
set ::trunk_x [expr {([[$::tile_block getDieArea] xMin] + [$switch_box xMin]) / 2}]
lassign [dict get $taps north] north_x north_y
lassign [dict get $taps south] south_x south_y
set split_y [expr {($north_y + $south_y + $north_x - $south_x) / 2}]
set ::split_range [list [$switch_box yMin] [$switch_box yMax]]
set split_y [expr {min([$switch_box yMax], max([$switch_box yMin], $split_y))}]

set ::root_net [new_buffer $::trunk_master clkbuf_fabric_root $port_net [expr {$port_x + $::dbu}] $port_y]
lappend ::trunk_nets $::root_net

set trunk_length [path_length [list $::trunk_x $split_y] [dict get $taps north]]
set ::trunk_segments [expr {max(1, int(ceil($trunk_length / double($::dbu) / $::trunk_span)))}]
set tap_nets {}
dict for {side tap} $taps {
    set source $::root_net
    for {set i 0} {$i < $::trunk_segments} {incr i} {
        set name clkbuf_fabric_${side}_$i
        if {$i == $::trunk_segments - 1} {
            set name clkbuf_fabric_${side}_tap
        }
        set source [new_buffer $::trunk_master $name $source $::trunk_x $split_y]
        lappend ::trunk_nets $source
    }
    dict set tap_nets $side $source
}

# Trunk buffers evenly along each trunk from a split. The split's range
# crosses the west link's and the registers' fences, and a buffer left out
# of the fence it stands in was pushed out by the legalizer: 5.4 um for the
# split, which set the north ports 5.8 ps behind the others.
proc place_trunk {split_y} {
    set split [list $::trunk_x $split_y]
    dict for {side tap} $::fabric_taps {
        set length [path_length $split $tap]
        for {set i 0} {$i < $::trunk_segments} {incr i} {
            set inst [$::tile_block findInst clkbuf_fabric_${side}_[expr {$i == $::trunk_segments - 1 ? "tap" : $i}]]
            set point [along_path $split $tap [expr {$length * $i / $::trunk_segments}]]
            place_at $inst {*}$point
            join_fence_at $inst {*}$point
        }
    }
    foreach inst [$::tile_block getInsts] {
        if {[string match clkbuf_fabric_feed_* [$inst getName]]} {
            place_at $inst {*}$split
            join_fence_at $inst {*}$split
        }
    }
    set ::split_y $split_y
}

place_trunk $split_y
utl::info FLW 960 [format "Fabric trunk: split at (%.1f, %.1f), %d segments to taps at (%.1f, %.1f) and\
    (%.1f, %.1f)." [expr {$::trunk_x / double($::dbu)}] [expr {$split_y / double($::dbu)}] $::trunk_segments \
    [expr {$north_x / double($::dbu)}] [expr {$north_y / double($::dbu)}] \
    [expr {$south_x / double($::dbu)}] [expr {$south_y / double($::dbu)}]]

# ----------------------------------------------------------------------------
# Partition branches
# ----------------------------------------------------------------------------
# A port's branch buffer stands at its tap. The switch is fed from the
# nearer tap, and its branch buffer stands first one port branch short of
# its pin. The hook after the tree moves it along that path until the
# switch's pin is clocked with the ports of its tap.
dict for {side pins} $row_pins {
    lassign [dict get $taps $side] x y
    foreach pin $pins {
        set net [new_buffer $::trunk_master clkbuf_fabric_[[$pin getInst] getName] [dict get $tap_nets $side] $x $y]
        $pin connect $net
        lappend ::trunk_nets $net
    }
}

set ::row_pins $row_pins
set ::switch_pin $switch_pin
set ::switch_at [pin_center $switch_pin]
set nearest ""
dict for {side tap} $taps {
    set length [path_length $tap $::switch_at]
    if {$nearest eq "" || $length < $nearest_length} {
        set nearest $side
        set nearest_length $length
    }
}
set ::switch_side $nearest
set ::switch_path $nearest_length
set ::branch_length $branch_length

# The path to the switch pin runs along the channel first, then along the
# switch's edge, so the buffer's place is counted from the pin. A pin nearer
# its tap than a port branch gets its branch as a detour straight away from
# the switch, across the channel and into the central region, so that the
# wire from the tap and the wire to the pin both grow with the distance.
# Along the channel the detour would run towards the trunk that feeds the
# tap, and the buffer's input would gain what its output lost.
proc place_switch_branch {distance} {
    set inst [$::tile_block findInst clkbuf_fabric_$::switch_name]
    lassign $::switch_at pin_x pin_y
    lassign [dict get $::fabric_taps $::switch_side] tap_x tap_y
    set end [list $tap_x $tap_y]
    if {$::switch_path < $::branch_length} {
        set end [list $pin_x [expr {$tap_y < $pin_y ? $pin_y - 2 * $::branch_length : $pin_y + 2 * $::branch_length}]]
    }
    place_at $inst {*}[along_path $::switch_at $end $distance]
    set ::switch_distance $distance
}

set ::switch_name [[$switch_pin getInst] getName]
set net [new_buffer $::trunk_master clkbuf_fabric_$::switch_name [dict get $tap_nets $nearest] {*}$::switch_at]
$switch_pin connect $net
lappend ::trunk_nets $net
place_switch_branch [expr {min($branch_length, $nearest_length)}]
utl::info FLW 961 [format "Partition branches of %.1f um, switch pin %.1f um from the %s tap." \
    [expr {$branch_length / double($::dbu)}] [expr {$nearest_length / double($::dbu)}] $nearest]

# ----------------------------------------------------------------------------
# Register taps
# ----------------------------------------------------------------------------
# The top's registers fall into four groups: the three fences and the south
# central region. A register outside the fences joins the nearest group.
# Each group hangs on the trunk at the split through a feed buffer, and its
# own tap buffer at the centre of its sinks drives the net that the tree
# builder is given. Delay stages between the two are added once the tree
# is built. Feeding every group from the split keeps the partitions' taps
# free of the top's loads.
set south_box [list [[[$::tile_block findInst u_port_w] getBBox] xMax] [[$::tile_block getDieArea] yMin] \
                   [[[$::tile_block findInst u_port_s] getBBox] xMin] [$switch_box yMin]]
set group_boxes [list south $south_box]
foreach {fence group} {regs west north north engine east} {
    set box [lindex [[$::tile_block findRegion $fence] getBoundaries] 0]
    dict set group_boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# Route of a group's feed wire: down or up the west region from the split,
# along the channel of its tap, then to its own tap. The west group's runs
# the length of the west region, so that its stages get as much wire as
# the others'.
proc group_path {group} {
    set tap [[$::tile_block findInst clkbuf_fabric_regs_$group] findITerm A]
    lassign [pin_center $tap] x y
    set split [list $::trunk_x $::split_y]
    if {$group eq "west"} {
        return [list [list $::trunk_x [lindex $::split_range 0]] [list $x $y]]
    }
    lassign [dict get $::fabric_taps [expr {$group eq "north" ? "north" : "south"}]] - channel_y
    list $split [list $::trunk_x $channel_y] [list $x $channel_y] [list $x $y]
}

proc box_distance {box x y} {
    lassign $box x1 y1 x2 y2
    expr {max(0, $x1 - $x, $x - $x2) + max(0, $y1 - $y, $y - $y2)}
}

set group_sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] getName] eq "clkbuf_fabric_root"} continue
    lassign [pin_center $iterm] x y
    set best ""
    dict for {group box} $group_boxes {
        set distance [box_distance $box $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    dict lappend group_sinks $best $iterm
}

foreach group {west north east south} {
    if {![dict exists $group_sinks $group]} continue
    set sinks [dict get $group_sinks $group]
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [pin_center $iterm] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    set center [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
    set feed [new_buffer $::trunk_master clkbuf_fabric_feed_$group $::root_net $::trunk_x $::split_y]
    set net [new_buffer $::trunk_master clkbuf_fabric_regs_$group $feed {*}$center]
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    dict set ::register_taps $group $net
    utl::info FLW 962 [format "%s registers: %d sinks, tap at (%.1f, %.1f)." $group [llength $sinks] \
        [expr {[lindex $center 0] / double($::dbu)}] [expr {[lindex $center 1] / double($::dbu)}]]
}

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------
# The trunk is left as it stands, and the tree builder builds below the
# register taps and the large gates.
set clock_nets {}
foreach name $tree_nets {
    if {$name ne [$port_net getName]} {
        lappend clock_nets $name
    }
}
dict for {group net} $::register_taps {
    lappend clock_nets [$net getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
