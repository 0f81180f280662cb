# ============================================================================
# pdn_done.tcl : switch supply grid, extra strip straps cut to their strips
# ============================================================================
# The partitions' grid adds M5 pairs in every cell strip between two macros
# side by side, and pdngen draws them over the core's full height. Below the
# local input's macros they stand beside the core's own pairs: at x 54.8 to
# 58.3 um four pairs within 3.5 um ran from the bottom edge up, each with an
# M2 to M5 via stack on every rail. Run r46's detailed routing kept 419
# markers after 15 rounds, most at x 45 to 60 um, y 10 to 25 um, where
# the crossbar's wires from the pw and local_in pins pass under the table
# macros, and shorts and spacing faults to those stacks on M3 and M4 were
# among them. Below a strip the core's own pairs, 2.7 um apart, feed the
# rails, so each extra pair is cut here to its strip: from the lower of
# the two macros' bottom edges less the halo upwards. Its vias below that
# point go with it, with the M3 and M4 pads of its via stacks.
source $::env(PROJECT)/flow/common/plan.tcl

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set units  [$block getDbUnitsPerMicron]
set core_x [[$block getCoreArea] xMin]
set halo   [expr {round(2.0 * $units)}]
lassign $plan(pdn,M5) m5_width m5_spacing m5_pitch m5_offset
set pitch  [expr {round($m5_pitch * $units)}]
set width  [expr {round($m5_width * $units)}]
set m5     [$tech findLayer M5]

# Strips between side-by-side macros that overlap in height, as
# {left right bottom}, as the grid script finds them
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set boxes [lsort -integer -index 0 $boxes]
set strips {}
foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
    lassign $west - west_right west_bottom west_top
    lassign $east east_left - east_bottom east_top
    if {$east_left - $west_right - 2 * $halo < $units || $west_top <= $east_bottom \
            || $east_top <= $west_bottom} continue
    lappend strips [list [expr {$west_right + $halo}] [expr {$east_left - $halo}] \
                        [expr {max($west_bottom, $east_bottom) - $halo}]]
}
if {[llength $strips] == 0} {
    utl::error FLW 920 "No cell strip between macros: nothing to cut."
}

# The core's own straps of a net share one phase of the pitch: the most
# common one among its M5 stripes of the core's width. The extra pairs stand
# off it, unless one falls on it. (ORFS sources this hook inside a
# procedure, so the procedure takes its values as arguments.)
proc regular_phase {net m5 pitch width} {
    set count [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box getDX] != $width} continue
            dict incr count [expr {[$box xMin] % $pitch}]
        }
    }
    if {[dict size $count] == 0} {
        utl::error FLW 923 "No core M5 straps on [$net getName]."
    }
    return [lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0]
}

set cut_straps 0
set cut_vias   0
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 921 "No supply net $name."
    }
    set phase [regular_phase $net $m5 $pitch $width]
    foreach swire [$net getSWires] {
        # Extra straps of this wire below their strips, as {x1 x2 bottom}
        set spans {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5} continue
            set x1 [$box xMin]
            if {$x1 % $pitch == $phase} continue
            foreach strip $strips {
                lassign $strip left right bottom
                if {$x1 < $left || [$box xMax] > $right || [$box yMin] >= $bottom} continue
                lappend spans [list $x1 [$box xMax] $bottom]
                set x2    [$box xMax]
                set y2    [$box yMax]
                set shape [$box getWireShapeType]
                odb::dbSBox_destroy $box
                if {$y2 > $bottom} {
                    odb::dbSBox_create $swire $m5 $x1 $bottom $x2 $y2 $shape
                }
                incr cut_straps
                break
            }
        }
        # Vias, and the M3 and M4 pads of the via stacks, under the cut part
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] ni {M3 M4}} continue
            foreach span $spans {
                lassign $span x1 x2 bottom
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x >= $x1 && $x <= $x2 && $y < $bottom
                        && ([$box isVia] || ([$box xMin] >= $x1 && [$box xMax] <= $x2))} {
                    odb::dbSBox_destroy $box
                    incr cut_vias
                    break
                }
            }
        }
    }
}
utl::info FLW 922 "Cut $cut_straps extra M5 straps to their strips and removed $cut_vias vias and via pads below them."
