# ============================================================================
# pins.tcl : switch partition pin placement
# ============================================================================

source $::env(PROJECT)/flow/common/pins.tcl

set origins  [plan_instances]
lassign [dict get $origins u_switch] switch_x
lassign $plan(router_port) port_width

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Each port's switch pins face the switch group of that port: pn and pe on
# the top edge, pw and ps on the bottom edge, lined up with the master's
# slots as the tile mirrors them.
#
# The pw group on every M3 track left 8 routing markers at its pins after
# 20 rounds (run r24), so it is spread a quarter wider about its centre,
# with one free track after about every four pins, in the same order. The
# ps group, also on every track, kept a short at its pins (ps_flit[46] to
# ps_tx_flit[150], runs r36 and r39), and is spread the same way. It ends
# at the east corner, so it grows westwards from its east end. The top
# edge's groups kept the same kind of short (pn_flit[216] to
# pn_tx_flit[66] and pe_flit[59] to pe_flit[173] in run r41,
# pe_flit[236] to pe_tx_flit[123] in run r43), and are spread alike: pn starts at the west corner and grows
# eastwards from its west end, pe about its centre.
set group     [port_switch_group]
set positions [row_positions [llength $group] $plan(switch_start) horizontal]
set spread    {pn {1.25 west} pe {1.25 centre} pw {1.25 centre} ps {1.25 east}}

foreach {prefix instance side} {pn u_port_n top pe u_port_e top pw u_port_w bottom ps u_port_s bottom} {
    lassign [dict get $origins $instance] port_x port_y orient
    set pins   {}
    set wanted {}
    foreach name $group position $positions {
        if {![string match sw_* $name]} continue
        if {$orient eq "MY"} {
            set tile_x [expr {$port_x + $port_width - $position}]
        } else {
            set tile_x [expr {$port_x + $position}]
        }
        lappend pins   [regsub {^sw_} $name ${prefix}_]
        lappend wanted [expr {$tile_x - $switch_x}]
    }
    if {[dict exists $spread $prefix]} {
        lassign [dict get $spread $prefix] factor anchor
        set low  [tcl::mathfunc::min {*}$wanted]
        set high [tcl::mathfunc::max {*}$wanted]
        set fixed [dict get [dict create east $high west $low centre [expr {($low + $high) / 2}]] $anchor]
        set wanted [lmap position $wanted {expr {$fixed + ($position - $fixed) * $factor}}]
    }
    place_aligned $pins $wanted $side
}

# ----------------------------------------------------------------------------
# Local port
# ----------------------------------------------------------------------------
place_row [local_group in]  bottom $plan(local_in_start)  wide_slots
place_row [local_group out] bottom $plan(local_out_start) wide_slots

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# On the free M3 track between the local groups, on the tile's centre line
# above the top's south clock tap
set local_in [local_group in]
set local_in_end [expr {$plan(local_in_start) + [llength $local_in] * 0.2}]
set last [lindex [slots horizontal $plan(local_in_start) $local_in_end wide_slots] [expr {[llength $local_in] - 1}] 0]
place_edge_pin fabric_clk bottom [format %.3f [expr {$last + 0.036}]] M3

# ----------------------------------------------------------------------------
# Top-level control and test
# ----------------------------------------------------------------------------
# The east edge faces the engine's region
set block [ord::get_db_block]
set rest  {}
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] > 0 || [$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![regexp {^(ctl_|scan_|fabric_|test_mode)} $name]} {
        utl::error FLW 903 "Port $name has no group in the switch pin plan."
    }
    lappend rest $name
}
set rest [lsort -dictionary $rest]

lassign [plan_size router_switch] switch_width switch_height
set start [expr {($switch_height - [llength $rest] * 0.096) / 2}]
place_row $rest right $start

check_pins_placed
