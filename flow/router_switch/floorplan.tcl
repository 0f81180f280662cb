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
