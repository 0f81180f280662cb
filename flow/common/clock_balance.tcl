# ============================================================================
# clock_balance.tcl : partition clock gates, banks and root delay balanced
# ============================================================================

# Nearly every partition register is on a port path, where sign-off holds
# it within 45.5 ps of the mean clock arrival at every corner, and the tile
# wants both partitions at one insertion delay. The SRAMs and small gates
# wait off the clock net during the tree build (see clock_tree.tcl), so
# they are joined here, the register groups are brought near the mean, and
# a partition whose tree is short gets delay at its clock root. The port
# budgets and repair follow in the common hook.
source /opt/signoff/sdc.tcl

set ::clock_block  [ord::get_db_block]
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

proc input_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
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
    set buffer [odb::dbInst_create $::clock_block $master clkbuf_balance_$::buffer_index]
    set net    [odb::dbNet_create $::clock_block clknet_balance_$::buffer_index]
    incr ::buffer_index
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

proc centre_of_pins {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [pin_centre $pin] pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

proc span_of_pins {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [pin_centre $pin] x y
        lappend xs $x
        lappend ys $y
    }
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
           [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}
}

# Halves a pin list along its longer side until each part holds at most
# limit pins, or spans at most span um when span is given
proc split_pins {pins limit {span 0}} {
    if {[llength $pins] <= 1 || ([llength $pins] <= $limit && ($span == 0 || [span_of_pins $pins] <= $span))} {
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
    concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
           [split_pins [lrange $sorted $half end] $limit $span]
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
# Root buffer pairs
# ----------------------------------------------------------------------------
# The tree builder starts the register tree with a buffer beside the one
# that splits it from the gates' tree, so that two buffers stand back to
# back with one wire of a micron between them (32 ps at SS in the switch).
# The second one of such a pair is taken out.
set root_net [[$::clock_block findBTerm fabric_clk] getNet]
set removed 0
foreach iterm [input_sinks $root_net] {
    set first [$iterm getInst]
    if {![is_buffer $first]} continue
    set loads [input_sinks [[$first findITerm Y] getNet]]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} continue
    set second [[lindex $loads 0] getInst]
    lassign [$first getLocation] first_x first_y
    lassign [$second getLocation] second_x second_y
    if {abs($first_x - $second_x) + abs($first_y - $second_y) > 5000} continue

    set inner [[$first findITerm Y] getNet]
    set outer [[$second findITerm Y] getNet]
    foreach sink [input_sinks $outer] {
        $sink disconnect
        $sink connect $inner
    }
    utl::info FLW 948 "[$second getName] taken out behind [$first getName]."
    odb::dbInst_destroy $second
    odb::dbNet_destroy $outer
    incr removed
}

# ----------------------------------------------------------------------------
# Clock pin buffer
# ----------------------------------------------------------------------------
# The SDC drives the clock pin with a BUFx2, which gave 92 ps of slew at TT
# at the switch's root buffers over the 93 um from its pin. Every partition
# gets a BUFx12 beside the pin, which also drives the tile's short stub.

# A stage goes in between the chain's end and the tree's root buffers
proc add_stage {source x y} {
    set loads [input_sinks $source]
    foreach load $loads {
        $load disconnect
    }
    set net [new_buffer $::tree_buffer $source $x $y]
    foreach load $loads {
        $load connect $net
    }
    return $net
}

set pin_net [[$::clock_block findBTerm fabric_clk] getNet]
set pin_box [[lindex [[$::clock_block findBTerm fabric_clk] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core    [$::clock_block getCoreArea]
set core_x  [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y  [expr {([$core yMin] + [$core yMax]) / 2}]
set tail [add_stage $pin_net [expr {$pin_x + ($core_x > $pin_x ? 1500 : -1500)}] \
                             [expr {$pin_y + ($core_y > $pin_y ? 1500 : -1500)}]]

# ----------------------------------------------------------------------------
# Small gates onto the tree
# ----------------------------------------------------------------------------
# A gate takes the place of a leaf buffer: it joins the net that feeds the
# leaf of its nearest register. Where more than four gates meet on one net,
# they are split into bunches of at most eight by location, and each bunch
# gets a buffer of its own, fed one level higher still.
#
# A bank spread wider than 36 um gave 103.5 ps of clock slew at TT from
# the gate alone (limit 60). Such a bank is split into parts of at most
# 24 um, each on a leaf buffer at its centre, the gate is moved to the
# middle of its leaf buffers, and it joins the tree one level higher than
# the others to make up for the leaf.
#
# Placement can also leave a gate far from a compact bank: in run r43 the
# switch's gen_entry[63] gate stood 77 um from its 13 registers, which saw
# 137.6 ps of clock slew at TT over that wire, and the balance could not
# bring the local input's late entry banks back (port skew 76.1 ps at SS).
# A gate more than 12 um from its bank's centre is moved there; its enable
# wire grows instead, which setup repair after the tree sees.
set gates_per_net    4
set gates_per_buffer 8
set bank_span        36.0
set leaf_span        24.0
set gate_reach       12.0
set gates_moved      0

set sram_sinks {}
set gate_pins {}
set banks_split 0
foreach entry $::late_sinks {
    lassign $entry kind inst_name pin_name registers
    if {$kind ne "gate"} {
        lappend sram_sinks $entry
        continue
    }
    set gate [$::clock_block findInst $inst_name]
    set pin  [$gate findITerm $pin_name]
    set levels 1
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [input_sinks $gated]
    if {[span_of_pins $sinks] > $bank_span} {
        set centres {}
        foreach part [split_pins $sinks [llength $sinks] $leaf_span] {
            lassign [centre_of_pins $part] x y
            set net [new_buffer $::tree_buffer $gated $x $y]
            foreach sink $part {
                $sink disconnect
                $sink connect $net
            }
            lappend centres [list $x $y]
        }
        set x [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / [llength $centres]}]
        set y [expr {[tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / [llength $centres]}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        set levels 2
        incr banks_split
    } else {
        lassign [centre_of_pins $sinks] x y
        lassign [pin_centre [$gate findITerm GCLK]] gate_x gate_y
        if {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0 > $gate_reach} {
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            incr gates_moved
        }
    }

    lassign [pin_centre $pin] x y
    set nearest ""
    foreach name $registers {
        lassign [[$::clock_block findInst $name] getLocation] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    set source [[[$::clock_block findInst $nearest] findITerm CLK] getNet]
    for {set level 0} {$level < $levels} {incr level} {
        set source [net_above $source]
    }
    dict lappend gate_pins $source $pin
}
set ::late_sinks $sram_sinks
utl::info FLW 949 "$banks_split gated banks wider than $bank_span um split over leaf buffers;\
    $gates_moved gates more than $gate_reach um from their banks moved to them."

dict for {source pins} $gate_pins {
    if {[llength $pins] <= $gates_per_net} {
        foreach pin $pins {
            $pin connect $source
        }
        continue
    }
    set bunches [split_pins $pins $gates_per_buffer]
    foreach bunch $bunches {
        set net [new_buffer $::tree_buffer [net_above $source] {*}[centre_of_pins $bunch]]
        foreach pin $bunch {
            $pin connect $net
        }
    }
    utl::info FLW 945 "[llength $pins] clock gates of [$source getName] on [llength $bunches] buffers."
}

# The tree builder leaves the gates of the large banks at ICGx1, about
# 10 to 18 ps slower at SS than the strongest, and their banks came last
# once the small gates were balanced. Every gate is made the strongest.
foreach inst [$::clock_block getInsts] {
    if {[is_gate $inst] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    }
}
estimate_parasitics -placement
report_groups "Gates joined"

# ----------------------------------------------------------------------------
# Early and late groups
# ----------------------------------------------------------------------------
# A group with a register more than 12 ps from the mean at either corner is
# moved. An early one gets delay buffers at its gate or leaf buffer, about
# 20 ps each at SS, where that brings its farthest register nearer the
# mean. A late one sits on a net that the joined gates have loaded (the
# switch had 20 loads on one, 57 ps of slew at SS): the buffer driving that
# net becomes a BUFx24, which speeds its siblings as well, so the next round
# measures again. Moving a late gate or leaf buffer up its branch loaded
# the upper net instead, and in a trial pulled its other groups out by up
# to 54 ps.
set window     12.0
set delay_step 20.0
set ::fast_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]

proc farthest {times mean shift} {
    tcl::mathfunc::max {*}[lmap time $times {expr {abs($time - $mean + $shift)}}]
}

set late {}
for {set round 1} {$round <= 4} {incr round} {
    set groups [register_groups]
    set mean   [dict get $groups mean slow]
    set delayed 0
    set sped    0
    set late    {}
    set swapped {}
    dict for {head times} [dict get $groups slow] {
        set outside 0
        foreach corner {slow fast} {
            if {[farthest [dict get $groups $corner $head] [dict get $groups mean $corner] 0.0] > $window} {
                set outside 1
            }
        }
        if {!$outside} continue
        set input  [clock_input [$::clock_block findInst $head]]
        set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
        if {$offset > 0} {
            set parent [driver_pin [$input getNet]]
            if {$parent ne "" && [dict exists $swapped [$parent getInst]]} continue
            if {$parent ne "" && [[[$parent getInst] getMaster] getName] eq [$::tree_buffer getName]} {
                [$parent getInst] swapMaster $::fast_buffer
                dict set swapped [$parent getInst] 1
                incr sped
            } else {
                lappend late $head
            }
            continue
        }
        set stages [expr {int(round(-$offset / $delay_step))}]
        if {$stages == 0 || [farthest $times $mean [expr {$stages * $delay_step}]] > [farthest $times $mean 0.0] - 5.0} continue

        lassign [pin_centre $input] x y
        set source [$input getNet]
        $input disconnect
        for {set i 0} {$i < $stages} {incr i} {
            set source [new_buffer $::delay_buffer $source $x $y]
        }
        $input connect $source
        incr delayed
    }
    if {$delayed + $sped == 0} break
    estimate_parasitics -placement
    report_groups "Round $round, $delayed groups delayed, $sped parent buffers sped up"
}
if {[llength $late] > 0} {
    utl::warn FLW 947 "[llength $late] register groups more than $window ps late: [join [lrange $late 0 9] {, }]."
}

# ----------------------------------------------------------------------------
# SRAM clocks
# ----------------------------------------------------------------------------
# The crossbar budget (300 ps, 264 of them inside the register file) wants
# the read clock at or a little ahead of the registers' mean arrival. Fed
# two levels above its nearest register, as the common hook does, the
# port's read clock came 38 ps after the mean at SS once the gates were
# balanced, with 146 ps of slew over the wire to the macro's pins. Each
# SRAM gets a BUFx12 at its clock pins, and that buffer is fed from the
# net on its nearest register's branch that brings the pins closest to
# sram_lead ps ahead of the mean at SS.
set sram_lead 10.0

proc late_arrival {iterm} {
    set pin  [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    sta::time_sta_ui [$path arrival]
}

proc output_arrival {net} {
    late_arrival [driver_pin $net]
}

proc mean_arrival {} {
    sta::worst_slack -max
    set sum 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
        if {![string match SDF* [[[$pin instance] cell] name]]} continue
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} continue
        set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
        incr count
    }
    expr {$sum / $count}
}

set sram_pins {}
foreach entry $::late_sinks {
    lassign $entry kind inst_name pin_name registers
    dict lappend sram_pins $inst_name $pin_name
    dict set sram_registers $inst_name $registers
}
set ::late_sinks {}

set index 0
set sram_feeds {}
dict for {inst_name pin_names} $sram_pins {
    set macro [$::clock_block findInst $inst_name]
    set pins  [lmap name $pin_names {$macro findITerm $name}]
    lassign [centre_of_pins $pins] x y

    # Just outside the macro's edge nearest to the pins
    set box [$macro getBBox]
    set gap 2000
    set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
                    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
                    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
                    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] distance buffer_x buffer_y

    # Branch of the nearest register that is not behind a gate
    set nearest ""
    foreach name [dict get $sram_registers $inst_name] {
        set clock_net [[[$::clock_block findInst $name] findITerm CLK] getNet]
        set driver [driver_pin $clock_net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} continue
        lassign [[$::clock_block findInst $name] getLocation] register_x register_y
        set d [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest eq "" || $d < $nearest_distance} {
            set nearest $clock_net
            set nearest_distance $d
        }
    }
    set branch [list $nearest]
    while {[set above [net_above [lindex $branch end]]] ne [lindex $branch end] && [driver_pin $above] ne ""} {
        lappend branch $above
    }

    set buffer [odb::dbInst_create $::clock_block $::tree_buffer clkbuf_sram_$index]
    set net    [odb::dbNet_create $::clock_block clknet_sram_$index]
    $net setSigType CLOCK
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin connect $net
    }

    # The buffer and its wires add about the same on any feed, so one trial
    # ranks the others
    set trial [lindex $branch [expr {min(1, [llength $branch] - 1)}]]
    [$buffer findITerm A] connect $trial
    estimate_parasitics -placement
    set mean  [mean_arrival]
    set added [expr {[late_arrival [lindex $pins 0]] - [output_arrival $trial]}]
    set want  [expr {$mean - $sram_lead}]
    set feed  $trial
    set best  ""
    foreach candidate $branch {
        set expected [expr {[output_arrival $candidate] + $added}]
        set miss [expr {abs($expected - $want) + ($expected > $mean ? 1000.0 : 0.0)}]
        if {$best eq "" || $miss < $best} {
            set best $miss
            set feed $candidate
        }
    }
    if {$feed ne $trial} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        set mean [mean_arrival]
    }
    utl::info FLW 941 [format "%s: %s on clkbuf_sram_%d, fed from %s, %+.1f ps from the mean at SS." \
        $inst_name [join $pin_names ,] $index [$feed getName] [expr {[late_arrival [lindex $pins 0]] - $mean}]]
    lappend sram_feeds $feed
    incr index
}

# Strong feed drivers
# The SRAM buffers stand at the macro edges, far out on their feed nets, and
# on the port's root net their inputs saw 90 to 96 ps of slew at TT in a
# trial. The BUFx12 driving a feed net becomes a BUFx24.
foreach net [lsort -unique $sram_feeds] {
    set driver [driver_pin $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] eq [$::tree_buffer getName]} {
        [$driver getInst] swapMaster $::fast_buffer
    }
}

# ----------------------------------------------------------------------------
# Root delay
# ----------------------------------------------------------------------------
# Both partitions hang on one tile tree, so they must show the same
# insertion delay (clock pin to the registers' mean late arrival at SS,
# with the pin undriven as in the timing views). A partition below
# CLOCK_INSERTION gets BUFx12 stages at its clock pin, the tree's own
# buffer, each with a real wire of root_segment um behind it, so that the
# delay scales from SS to FF as the tree does. A chain of small buffers
# would shrink faster and leave the partitions apart at FF. Where the last
# stage overshoots, all segments are shortened together to land within a
# few ps of the figure.
#
# The SDC gives the clock pin a driving cell, which the views leave out.
# Its share is taken off as the arrival at the cells on the pin's net.
set root_segment 50.0

proc insertion_delay {} {
    set mean [mean_arrival]
    set entry 0.0
    foreach iterm [input_sinks [[$::clock_block findBTerm fabric_clk] getNet]] {
        set arrival [late_arrival $iterm]
        if {$arrival ne ""} {
            set entry [expr {max($entry, $arrival)}]
        }
    }
    expr {$mean - $entry}
}

set target  $::env(CLOCK_INSERTION)
set reached [insertion_delay]
utl::info FLW 950 [format "Insertion delay %.1f ps at SS, %.1f ps wanted." $reached $target]

set segment [expr {int($root_segment * 1000)}]
set stages  {}

# Stage k stands at scale times half a segment to one side of the core's
# middle along its longer side, the side changing from stage to stage
set ::root_layout [list $core_x $core_y $segment [expr {[$core dx] >= [$core dy]}]]

proc stage_location {k scale} {
    lassign $::root_layout x y segment wide
    set offset [expr {int(($k % 2 ? 1 : -1) * $scale * $segment / 2)}]
    if {$wide} {
        return [list [expr {$x + $offset}] $y]
    }
    list $x [expr {$y + $offset}]
}

proc remove_stage {buffer} {
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach load [input_sinks $output] {
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set unstaged $reached
if {$reached < $target - 2.0} {
    while {$reached < $target - 2.0} {
        set tail [add_stage $tail {*}[stage_location [llength $stages] 1.0]]
        lappend stages [[driver_pin $tail] getInst]
        estimate_parasitics -placement
        set reached [insertion_delay]
    }

    # Overshot: the segments are shortened together until within 2 ps
    set low   0.0
    set high  1.0
    set best  [list [expr {abs($reached - $target)}] 1.0]
    for {set i 0} {$i < 7 && abs($reached - $target) > 2.0} {incr i} {
        set scale [expr {($low + $high) / 2}]
        set k 0
        foreach stage $stages {
            $stage setLocation {*}[stage_location $k $scale]
            incr k
        }
        estimate_parasitics -placement
        set reached [insertion_delay]
        if {abs($reached - $target) < [lindex $best 0]} {
            set best [list [expr {abs($reached - $target)}] $scale]
        }
        if {$reached > $target} {
            set high $scale
        } else {
            set low $scale
        }
    }
    if {abs($reached - $target) > [lindex $best 0]} {
        set k 0
        foreach stage $stages {
            $stage setLocation {*}[stage_location $k [lindex $best 1]]
            incr k
        }
        estimate_parasitics -placement
        set reached [insertion_delay]
    }
    utl::info FLW 952 [format "%d root stages, segments at %.2f of %.0f um, insertion delay %.1f ps at SS." \
        [llength $stages] [lindex $best 1] $root_segment $reached]

    # One stage at its shortest can land further from the figure than
    # none: the switch's tree reached 248.9 ps, and a stage took it to
    # 285.1 ps (run r44). The stages are then taken out again, which gave
    # 258.5 ps on the same placement.
    if {abs($reached - $target) > abs($unstaged - $target)} {
        foreach stage [lreverse $stages] {
            remove_stage $stage
        }
        set stages {}
        estimate_parasitics -placement
        set reached [insertion_delay]
        utl::info FLW 953 [format "Root stages taken out, insertion delay %.1f ps at SS." $reached]
    }
}
if {$reached > $target + 5.0} {
    utl::warn FLW 951 [format "Insertion delay %.1f ps exceeds CLOCK_INSERTION (%.1f ps)." $reached $target]
}
report_groups "Root delay"
utl::info FLW 946 "$::buffer_index clock buffers added, $removed root buffers taken out."

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------
source $::env(PROJECT)/flow/common/clock_tree_done.tcl
