# ============================================================================
# global_place_done.tcl : tile keep-outs, reset trees, scan and port buffers
# ============================================================================

set block [ord::get_db_block]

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

# The AHB-Lite registers lose their trees too. Their settings reach the
# four link fences, and synthesis hung the read multiplexer at the end of a
# branch towards the links (ahb_hrdata[8] at -220.3 ps at SS after
# placement with the trees, -172.1 ps without).
set chains {}
foreach inst [$block getInsts] {
    if {![string match {u_fabric_reset.stage2*} [$inst getName]] && ![string match {u_sb_reset.stage2*} [$inst getName]] \
            && !([string match {u_regs.*} [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL")} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend chains {*}[buffer_tree [$iterm getNet]]
        }
    }
}

# remove_buffers takes its cells as separate arguments. Given none, or one
# list that matches nothing, it removes every buffer of the design, as it
# did to the port buffers of run r27.
set chain_cells [get_cells -quiet $chains]
if {[llength $chains] && [llength $chain_cells] == [llength $chains]} {
    remove_buffers {*}$chain_cells
} elseif {[llength $chains]} {
    utl::warn FLW 974 "[llength $chains] tree buffers found, [llength $chain_cells] matched; none removed."
}
utl::info FLW 973 "[llength $chain_cells] buffers removed from the reset and register trees."

# ----------------------------------------------------------------------------
# Fabric reset synchronizer
# ----------------------------------------------------------------------------
# The partitions' reset pins stand on every side of the switch, which no
# horizontal wire crosses. The placer kept the synchronizer beside the
# reset port on the west edge, about 270 um of routing from the switch's
# pin on its east edge, and that path missed setup by 143 ps at SS after
# the tree (trial on run r43's views). Its last stage and the inverters
# after it go to the middle of the channel below the switch, under the
# centre of the reset pins, whence M7 crosses the switch northwards: no
# reset pin is then more than about 160 um of routing away.
proc reset_pin_centre {block} {
    set xs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm fabric_rst_n]
        if {$pin eq "NULL"} continue
        set box [$pin getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}
}

set switch_box [[$block findInst u_switch] getBBox]
set below 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_port_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[$box yMax] <= [$switch_box yMin]} {
        set below [expr {max($below, [$box yMax])}]
    }
}
set reset_x [reset_pin_centre $block]
set reset_y [expr {($below + [$switch_box yMin]) / 2}]
set moved {}
foreach inst [$block getInsts] {
    if {![string match {u_fabric_reset.stage2*} [$inst getName]]} continue
    lappend moved $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} {
                lappend moved [$load getInst]
            }
        }
    }
}
if {[llength $moved] == 0} {
    utl::error FLW 994 "No fabric reset synchronizer stage found."
}
foreach inst $moved {
    $inst setLocation $reset_x $reset_y
    $inst setPlacementStatus PLACED
}

# The buffers that synthesis put after the inverters stay where the placer
# spread them, and strung the moved stage's reset through 570 ps of wire
# to the switch (run r44, after the tree). They go too, so that the
# resizer buffers the reset from its new place.
set inverter_chains {}
foreach inst $moved {
    if {![string match INV* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
        lappend inverter_chains {*}[buffer_tree $output]
    }
}
set inverter_cells [get_cells -quiet $inverter_chains]
if {[llength $inverter_chains] && [llength $inverter_cells] == [llength $inverter_chains]} {
    remove_buffers {*}$inverter_cells
} elseif {[llength $inverter_chains]} {
    utl::error FLW 996 "[llength $inverter_chains] reset buffers found, [llength $inverter_cells] matched."
}
utl::info FLW 995 [format "Fabric reset synchronizer: %d cells to (%.1f, %.1f) um, %d buffers after it removed." \
    [llength $moved] [expr {$reset_x / 1000.0}] [expr {$reset_y / 1000.0}] [llength $inverter_cells]]

# ----------------------------------------------------------------------------
# Read multiplexer inverters
# ----------------------------------------------------------------------------
# The inverter after a setting register's QN feeds the read multiplexer in
# the regs fence and the four link fences, so the placer leaves it between
# them. The multiplexer's loads get a copy of their own in the regs fence.
set regs_fence [$block findRegion regs]
set regs_group [$block findGroup regs]
set copies 0
foreach inst [$block getInsts] {
    if {![string match {u_regs.*} [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set inverter [$load getInst]
            if {![$load isInputSignal] || ![string match INV* [[$inverter getMaster] getName]]} continue
            set output [[$inverter findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getBTerms]]} continue
            set inside  {}
            set outside 0
            foreach sink [$output getITerms] {
                if {![$sink isInputSignal]} continue
                if {[[$sink getInst] getRegion] eq $regs_fence} {
                    lappend inside $sink
                } else {
                    incr outside
                }
            }
            if {![llength $inside] || !$outside} continue
            set copy [odb::dbInst_create $block [$inverter getMaster] read_inverter_[incr copies]]
            set net  [odb::dbNet_create $block read_inverter_net_$copies]
            [$copy findITerm A] connect [$iterm getNet]
            [$copy findITerm Y] connect $net
            set x 0
            set y 0
            foreach sink $inside {
                lassign [[$sink getInst] getLocation] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
                $sink disconnect
                $sink connect $net
            }
            $copy setLocation [expr {$x / [llength $inside]}] [expr {$y / [llength $inside]}]
            $copy setPlacementStatus PLACED
            $regs_fence addInst $copy
            $regs_group addInst $copy
        }
    }
}
utl::info FLW 975 "$copies inverters copied for the read multiplexer."

# ----------------------------------------------------------------------------
# Scan and supplies
# ----------------------------------------------------------------------------
source $::env(PROJECT)/flow/common/global_place_done.tcl

# The scan ports that stitching connected get their buffers
source [file join [file dirname [info script]] port_buffers.tcl]

# ----------------------------------------------------------------------------
# Keep-outs and strips
# ----------------------------------------------------------------------------
# The floorplan's empty keep-out regions become soft placement blockages.
# The stretch of each strip that holds port buffers becomes their fence,
# so that the legalizer and the repairs keep every other cell out of it.
# The strip's ends stay soft: the global placer leaves some cells over the
# south ports, and the strip is the only row within the legalizer's reach.
proc port_buffers_in {box} {
    lassign $box x1 y1 x2 y2
    set buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isFixed] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set cell [$inst getBBox]
        if {[$cell xMin] >= $x1 && [$cell xMax] <= $x2 && [$cell yMin] >= $y1 && [$cell yMax] <= $y2} {
            lappend buffers $inst
        }
    }
    return $buffers
}

set site  [[lindex [$block getRows] 0] getSite]
set pitch [$site getWidth]
set margin [expr {2 * [$site getHeight]}]

foreach region [$block getRegions] {
    if {![string match keep_out_* [$region getName]]} continue
    set name  [regsub {^keep_out_} [$region getName] {}]
    set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbRegion_destroy $region
    set soft $boxes
    if {[string match strip_* $name]} {
        lassign [lindex $boxes 0] x1 y1 x2 y2
        set buffers [port_buffers_in [lindex $boxes 0]]
        set left  [tcl::mathfunc::min {*}[lmap inst $buffers {[$inst getBBox] xMin}]]
        set right [tcl::mathfunc::max {*}[lmap inst $buffers {[$inst getBBox] xMax}]]
        set left  [expr {max($x1, (($left - $margin) / $pitch) * $pitch)}]
        set right [expr {min($x2, (($right + $margin + $pitch - 1) / $pitch) * $pitch)}]
        set fence [odb::dbRegion_create $block $name]
        $fence setRegionType EXCLUSIVE
        odb::dbBox_create $fence $left $y1 $right $y2
        set group [odb::dbGroup_create $fence $name]
        foreach inst $buffers {
            $fence addInst $inst
            $group addInst $inst
        }
        set soft [list [list $x1 $y1 $left $y2] [list $right $y1 $x2 $y2]]
        utl::info FLW 970 [format "Strip %s holds %d port buffers from x %.2f to %.2f um." $name \
            [llength $buffers] [expr {$left / 1000.0}] [expr {$right / 1000.0}]]
    }
    foreach box $soft {
        lassign $box x1 y1 x2 y2
        if {$x2 > $x1} {
            [odb::dbBlockage_create $block $x1 $y1 $x2 $y2] setSoft
        }
    }
}

global_connect
