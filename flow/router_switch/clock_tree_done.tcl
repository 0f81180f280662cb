# ============================================================================
# clock_tree_done.tcl : switch clock gates and register groups balanced
# ============================================================================

# Nearly every switch register is on a port path, where sign-off holds it
# within 45 ps of the mean clock arrival at every corner. The common hook
# hangs the small gates below a leaf, and their banks came 50 to 80 ps late
# at SS. Here the gates join the tree a level higher, the register groups
# are brought near the mean, and only the SRAMs are left to the common hook.
source /opt/signoff/sdc.tcl

set ::switch_block [ord::get_db_block]
set ::tree_buffer  [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::buffer_index 0
set_propagated_clock [all_clocks]

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc clock_input {inst} {
    $inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]
}

# The net feeding the buffer that drives a net, or the net itself
proc net_above {net} {
    set driver [driver_pin $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
        return $net
    }
    [[$driver getInst] findITerm A] getNet
}

proc new_buffer {master source x y} {
    set buffer [odb::dbInst_create $::switch_block $master clkbuf_balance_$::buffer_index]
    set net    [odb::dbNet_create $::switch_block clknet_balance_$::buffer_index]
    incr ::buffer_index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# A register belongs to the clock gate above it, or else to the buffer that
# drives its clock pin. The result holds each group's latencies and the
# mean over every register, by corner, in ps.
proc register_groups {} {
    lassign [::clock_arrival::measure fabric_clk] name pins means
    set groups {}
    dict for {pin corners} $pins {
        set register [sta::sta_to_db_inst [$pin instance]]
        set leaf [driver_pin [[$register findITerm CLK] getNet]]
        if {$leaf eq ""} continue
        set head $leaf
        while {[is_buffer [$head getInst]]} {
            set above [driver_pin [[[$head getInst] findITerm A] getNet]]
            if {$above eq ""} break
            set head $above
        }
        if {![is_gate [$head getInst]]} {
            set head $leaf
        }
        set name [[$head getInst] getName]
        dict for {corner time} $corners {
            set times [expr {[dict exists $groups $corner $name] ? [dict get $groups $corner $name] : {}}]
            dict set groups $corner $name [linsert $times end [expr {$time * 1e12}]]
        }
    }
    dict for {corner time} $means {
        dict set groups mean $corner [expr {$time * 1e12}]
    }
    return $groups
}

proc report_groups {title} {
    set groups [register_groups]
    foreach corner {slow fast} {
        set times [concat {*}[dict values [dict get $groups $corner]]]
        set mean [dict get $groups mean $corner]
        utl::info FLW 944 [format "%s, %s corner: mean %.1f ps, registers %+.1f to %+.1f ps from it." $title $corner \
            $mean [expr {[tcl::mathfunc::min {*}$times] - $mean}] [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
    }
    return $groups
}

# ----------------------------------------------------------------------------
# Small gates onto the tree
# ----------------------------------------------------------------------------
# A gate takes the place of a leaf buffer: it joins the net that feeds the
# leaf of its nearest register. Where more than four gates meet on one net,
# they are split into bunches of at most eight by location, and each bunch
# gets a buffer of its own, fed one level higher still.
set gates_per_net    4
set gates_per_buffer 8

proc split_pins {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set points {}
    foreach pin $pins {
        lappend points [list $pin {*}[pin_centre $pin]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_pins [lrange $sorted $half end] $limit]
}

set sram_sinks {}
set gate_pins {}
foreach entry $::late_sinks {
    lassign $entry kind inst_name pin_name registers
    if {$kind ne "gate"} {
        lappend sram_sinks $entry
        continue
    }
    set pin [[$::switch_block findInst $inst_name] findITerm $pin_name]
    lassign [pin_centre $pin] x y
    set nearest ""
    foreach name $registers {
        lassign [[$::switch_block findInst $name] getLocation] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    set leaf [[[$::switch_block findInst $nearest] findITerm CLK] getNet]
    dict lappend gate_pins [net_above $leaf] $pin
}
set ::late_sinks $sram_sinks

dict for {source pins} $gate_pins {
    if {[llength $pins] <= $gates_per_net} {
        foreach pin $pins {
            $pin connect $source
        }
        continue
    }
    set bunches [split_pins $pins $gates_per_buffer]
    foreach bunch $bunches {
        set x 0
        set y 0
        foreach pin $bunch {
            lassign [pin_centre $pin] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set net [new_buffer $::tree_buffer [net_above $source] [expr {$x / [llength $bunch]}] [expr {$y / [llength $bunch]}]]
        foreach pin $bunch {
            $pin connect $net
        }
    }
    utl::info FLW 945 "[llength $pins] clock gates of [$source getName] on [llength $bunches] buffers."
}

# The tree builder leaves the gates of the large banks at ICGx1, about
# 10 to 18 ps slower at SS than the strongest, and their banks came last
# once the small gates were balanced. Every gate is made the strongest.
foreach inst [$::switch_block getInsts] {
    if {[is_gate $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    }
}
estimate_parasitics -placement
report_groups "Gates joined"

# ----------------------------------------------------------------------------
# Early groups
# ----------------------------------------------------------------------------
# A group with a register more than 25 ps early at either corner gets delay
# buffers at its gate or leaf buffer, about 20 ps each at SS, where that
# brings its farthest register nearer the mean. Late groups are only
# reported: moving a gate or leaf buffer up its branch loads the upper
# net, and in a trial that pulled its other groups out by up to 54 ps.
set window     25.0
set delay_step 20.0

proc farthest {times mean shift} {
    tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean + $shift)}}]
}

for {set round 1} {$round <= 3} {incr round} {
    set groups [register_groups]
    set mean   [dict get $groups mean slow]
    set changed 0
    set late {}
    dict for {head times} [dict get $groups slow] {
        set outside 0
        foreach corner {slow fast} {
            if {[farthest [dict get $groups $corner $head] [dict get $groups mean $corner] 0.0] > $window} {
                set outside 1
            }
        }
        if {!$outside} continue
        set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
        if {$offset > 0} {
            lappend late $head
            continue
        }
        set stages [expr {int(round(-$offset / $delay_step))}]
        if {$stages == 0 || [farthest $times $mean [expr {$stages * $delay_step}]] > [farthest $times $mean 0.0] - 5.0} continue

        set input [clock_input [$::switch_block findInst $head]]
        lassign [pin_centre $input] x y
        set source [$input getNet]
        $input disconnect
        for {set i 0} {$i < $stages} {incr i} {
            set source [new_buffer $::delay_buffer $source $x $y]
        }
        $input connect $source
        incr changed
    }
    if {$changed == 0} break
    estimate_parasitics -placement
    report_groups "Round $round, $changed groups delayed"
}
if {[llength $late] > 0} {
    utl::warn FLW 947 "[llength $late] register groups more than $window ps late: [join [lrange $late 0 9] {, }]."
}
utl::info FLW 946 "$::buffer_index clock buffers added."

# ----------------------------------------------------------------------------
# SRAMs, port budgets and repair
# ----------------------------------------------------------------------------
source $::env(PROJECT)/flow/common/clock_tree_done.tcl
