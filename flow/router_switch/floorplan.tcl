# ============================================================================
# floorplan.tcl : switch partition macro placement
# ============================================================================

source $::env(PROJECT)/flow/common/macros.tcl

lassign [plan_size router_switch]          width height
lassign [master_size fakeregfile_64x64]    buffer_width buffer_height
lassign [master_size fakeram7_256x32]      table_width  table_height
set core_top [expr {$height - $plan(margin) - 0.05}]

# Gaps between macros (um), as in the port
set pin_gap    8.0
set table_gap  6.0
set back_gap   2.0

# ----------------------------------------------------------------------------
# Free stretch of the top edge
# ----------------------------------------------------------------------------
# All six macros of the local input stand in one row against the top edge,
# between the pn and pe pin groups. The crossbar's flits cross from west to
# east below them at every height. With the table macros at the bottom edge
# instead, the two rows left a 6 um passage and global routing overflowed
# 31,000 times, against 56 for one row.
set block [ord::get_db_block]
set west  0
set east  [expr {$width * 1000}]
foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[string match pn_* [$bterm getName]]} {
        set west [expr {max($west, [$box xMax])}]
    }
    if {[string match pe_* [$bterm getName]]} {
        set east [expr {min($east, [$box xMin])}]
    }
}
set centre [expr {($west + $east) / 2000.0}]

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------
# The table macros stand at the west end with their pin edges facing west,
# as in the port, and the buffer macros follow in two facing pairs. The
# tables reach 14 um lower than the buffers, and with them at the east end
# the crossbar traffic of the pe, ps and local_out groups overflowed global
# routing there 1,400 times; the west end carries two groups.
set buffers [macros_of fakeregfile_64x64 4]
set tables  [macros_of fakeram7_256x32 2]

set row_width [expr {4 * $buffer_width + 2 * $table_width + 2 * $pin_gap + $table_gap + 2 * $back_gap}]
set x [expr {$centre - $row_width / 2}]

set x [place_macro_row [list \
    [list [lindex $tables 0] R0 $table_gap] \
    [list [lindex $tables 1] R0 $back_gap]] \
    $x [expr {$core_top - $table_height}]]

place_macro_row [list \
    [list [lindex $buffers 0] MY $pin_gap] \
    [list [lindex $buffers 1] R0 $back_gap] \
    [list [lindex $buffers 2] MY $pin_gap] \
    [list [lindex $buffers 3] R0 0]] \
    $x [expr {$core_top - $buffer_height}]

# ----------------------------------------------------------------------------
# Port fences
# ----------------------------------------------------------------------------
# Each port's route queues stand in a fence under that port's pin group.
# Left free, the placer drew input 0's route queues 110 um east towards the
# allocator, and its input paths missed by 53 ps at global route (run r17).
# The crossbar's output registers stay free: fenced at the four corners as
# well, they drew every flit bus into the corners and global routing
# overflowed (run r19). A fence also stands 12 um back from the edge, since
# right at the pins it pushed the pins' own buffers and the output registers
# sideways and overflowed there (run r19).
set fence_density 0.60
set fence_gap     12000
set site_width    54
set row_height    270
set core_low      [expr {round($plan(margin) * 1000)}]
set core_right    [expr {round(($width - $plan(margin)) * 1000)}]
set core_high     [expr {round(($height - $plan(margin)) * 1000)}]

proc on_grid {value step origin direction} {
    set units [expr {double($value - $origin) / $step}]
    set units [expr {$direction > 0 ? ceil($units - 1e-6) : floor($units + 1e-6)}]
    return [expr {round($units) * $step + $origin}]
}

foreach {prefix index side} {pn 0 top pe 1 top ps 2 bottom pw 3 bottom} {
    set low  ""
    set high ""
    foreach bterm [$block getBTerms] {
        if {![string match ${prefix}_* [$bterm getName]]} continue
        set box [$bterm getBBox]
        set low  [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
        set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
    if {$low eq ""} {
        utl::error FLW 904 "No $prefix pins to fence against."
    }

    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^g_input\\\[$index\\\]\\.g_vc\\\[\[0-9\]+\\\]\\.u_route_queue\\." $name]} {
            lappend members $inst
            set master [$inst getMaster]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        }
    }
    if {[llength $members] == 0} {
        utl::error FLW 905 "No route queue of input $index to fence."
    }

    set x1 [on_grid [expr {max($low, $core_low)}] $site_width $core_low 1]
    set x2 [on_grid [expr {min($high, $core_right)}] $site_width $core_low -1]
    set depth [expr {round($area / $fence_density / (($x2 - $x1) / 1000.0) * 1000)}]
    if {$side eq "top"} {
        set y2 [on_grid [expr {$core_high - $fence_gap}] $row_height $core_low -1]
        set y1 [on_grid [expr {$y2 - $depth}] $row_height $core_low -1]
    } else {
        set y1 [on_grid [expr {$core_low + $fence_gap}] $row_height $core_low 1]
        set y2 [on_grid [expr {$y1 + $depth}] $row_height $core_low 1]
    }

    set region [odb::dbRegion_create $block fence_$prefix]
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region fence_$prefix]
    foreach inst $members {
        $group addInst $inst
        $region addInst $inst
    }
    utl::info FLW 906 [format "Fence %s holds %d cells, %.1f um2, in %.2f x %.2f um." fence_$prefix \
        [llength $members] $area [expr {($x2 - $x1) / 1000.0}] [expr {($y2 - $y1) / 1000.0}]]
}
