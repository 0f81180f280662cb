# ============================================================================
# global_place_done.tcl : tile port buffers, keep-outs, reset trees and scan
# ============================================================================

# ----------------------------------------------------------------------------
# Port buffers of the north and south edges
# ----------------------------------------------------------------------------
# The global placer puts the port buffers of the N and S links where the
# links turn, in the channels and the central regions, so that the routes
# between pin and buffer and between buffer and partition each take a turn
# through a channel. Each buffer goes back to its pin here, in the strip
# along the edge, the local port's behind the S link's. Rows are taken in
# turn so that legalization moves no buffer far.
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

set moves {}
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
    set class [expr {[string match local_* [$bterm getName]] ? "local" : "link"}]
    lappend moves [list $edge $class [centre_x $box] $buffer]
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
# Keep-outs
# ----------------------------------------------------------------------------
# The floorplan's empty keep-out regions become soft placement blockages
foreach region [$block getRegions] {
    if {![string match keep_out_* [$region getName]]} continue
    foreach box [$region getBoundaries] {
        set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $blockage setSoft
    }
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Reset trees
# ----------------------------------------------------------------------------
# Synthesis splits each synchronized reset into chains of buffers, which the
# placer spreads after their loads. A load beside the synchronizer, such as
# the gate of ahb_hreadyout, can then sit at the end of a chain that crosses
# the tile and back. The chains are removed here, so that the resizer
# buffers each reset from its synchronizer by placement.
proc buffer_tree {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getBTerms]]} continue
        lappend buffers [$inst getName] {*}[buffer_tree $output]
    }
    return $buffers
}

set chains {}
foreach inst [$block getInsts] {
    if {![string match {u_fabric_reset.stage2*} [$inst getName]] && ![string match {u_sb_reset.stage2*} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend chains {*}[buffer_tree [$iterm getNet]]
        }
    }
}
# remove_buffers with no cells would remove every buffer
if {[llength $chains]} {
    remove_buffers [get_cells $chains]
}
utl::info FLW 973 "[llength $chains] buffers removed from the reset trees."

# ----------------------------------------------------------------------------
# Scan and supplies
# ----------------------------------------------------------------------------
source $::env(PROJECT)/flow/common/global_place_done.tcl
