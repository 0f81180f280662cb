# ============================================================================
# floorplan.tcl : tile partition and macro placement
# ============================================================================

source $::env(PROJECT)/flow/common/macros.tcl
source [file join [file dirname [info script]] tile.tcl]

# The outline follows from the partitions as loaded, and must be the one
# that the flow was given.
tile_layout [master_size router_port] [master_size router_switch]

set die [[ord::get_db_block] getDieArea]
if {abs([$die dx] / 1000.0 - $tile(width)) > 0.001 || abs([$die dy] / 1000.0 - $tile(height)) > 0.001} {
    utl::error FLW 941 "Die [expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}] is not the\
        tile of these partitions, $tile(width) x $tile(height)."
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# The ports of the north row are mirrored about the y axis and those of the
# south row about the x axis, so that every port's pin edge faces the switch
# and its link group lies at the outer end (W, E) or next to a central
# region (N, S).
#
# Every partition pin on a horizontal edge sits on an M3 track of its master
# (9 nm past a multiple of 36), and the switch's east pins on every second
# M4 track (12 nm past a multiple of 96). A copy keeps them on the tile's
# tracks at an x that is a multiple of 36 nm, less the master's width and
# 18 nm when it is mirrored about the y axis, and the switch at a y that is
# a multiple of 48 nm.
proc on_grid {value step {phase 0.0}} {
    return [expr {round(($value - $phase) / $step) * $step + $phase}]
}

foreach name {u_port_n u_port_e u_port_w u_port_s u_switch} {
    lassign $tile($name) x y orient
    set width [expr {[[[[ord::get_db_block] findInst $name] getMaster] getWidth] / 1000.0}]
    if {$orient eq "MY"} {
        set x [on_grid $x 0.036 [expr {fmod(0.018 - $width + 1000 * 0.036, 0.036)}]]
    } else {
        set x [on_grid $x 0.036]
    }
    if {$name eq "u_switch"} {
        set y [on_grid $y 0.048]
    }
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# Engine SRAM
# ----------------------------------------------------------------------------
# The distance-vector table stands flush with the east edge at the foot of
# the east region, below the E link's pins, with its pin edge facing west
# to the engine. The gap above the port is the macros' row halo.
set sram [macros_of fakeram7_256x32 1]
lassign [master_size fakeram7_256x32] sram_width sram_height
lassign $tile(east_region) east_left east_right east_bottom east_top
place_macro -macro_name $sram \
    -location [list [expr {$east_right - $sram_width}] [expr {$east_bottom + $::env(MACRO_ROWS_HALO_Y)}]] \
    -orientation R0

# ----------------------------------------------------------------------------
# Keep-outs for the top's logic
# ----------------------------------------------------------------------------
# Left to itself, the placer packs the top's logic where the channels meet
# the central regions, which is where the N and S links turn. Soft
# blockages over the channels, the strips and the first 15 um of each
# central region send it into the regions. Their rows still take the port
# buffers, placed after global placement, and the repair buffers of long
# nets.
proc keep_out {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * 1000)}] [expr {round($y1 * 1000)}] \
        [expr {round($x2 * 1000)}] [expr {round($y2 * 1000)}]]
    $blockage setSoft
}

lassign $tile(u_port_w) - south_y
lassign $tile(u_port_n) - north_y
lassign $tile(port) port_width port_height
lassign $tile(south_region) region_west region_east
set south_top [expr {$south_y + $port_height}]
set north_top [expr {$north_y + $port_height}]
set switch_box [[[ord::get_db_block] findInst u_switch] getBBox]
set switch_y   [expr {[$switch_box yMin] / 1000.0}]
set switch_top [expr {[$switch_box yMax] / 1000.0}]

set mouth 15.0

keep_out 0 0 $tile(width) $south_y
keep_out $region_west [expr {$south_top - $mouth}] $region_east $south_top
keep_out 0 $south_top $tile(width) $switch_y
keep_out 0 $switch_top $tile(width) $north_y
keep_out $region_west $north_y $region_east [expr {$north_y + $mouth}]
keep_out 0 $north_top $tile(width) $tile(height)
