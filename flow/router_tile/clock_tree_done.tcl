# ============================================================================
# clock_tree_done.tcl : tile register balance and tap delays after the tree
# ============================================================================

# The trunk, the partition branches and the register taps were placed
# before the tree (clock_tree.tcl). Here the registers below each tap are
# balanced, and delay stages between each feed and its tap bring the
# registers' mean arrival to the partitions' own.

# Arrivals are the latest rising ones, which are the slow corner's, where
# the views' insertion delays are largest
set ::delay_buffer BUFx4_ASAP7_75t_L

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_dummy_load {iterm} {
    string match clkload* [[$iterm getInst] getName]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Latest rising-edge arrival of the fabric clock at one pin, in ps
proc arrival_ps {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    if {$::tile_clock ni $clocks} {
        return ""
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    expr {[$path arrival] * 1e12}
}

proc update_arrivals {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}

# Insertion of a partition, clock pin to its registers' mean late arrival.
# Both partitions are built to CLOCK_INSERTION, which is taken here. The
# midpoint of a view's two clock tree arcs is no mean: the port r32 view
# reads 200.5 to 237.2 ps (midpoint 218.9) for a mean of 234.2 ps, and the
# top then aimed 15 ps early. The arcs still show whether the view has its
# tree.
proc partition_insertion_ps {master} {
    foreach file $::env(SLOW_LIB_FILES) {
        if {[file tail $file] ne "${master}_slow.lib"} continue
        set channel [open $file]
        set text [read $channel]
        close $channel
        set start [string first "pin(\"$::tile_clock\")" $text]
        set block [string range $text $start [string first "pin(" $text [expr {$start + 10}]]]
        regexp "min_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[0-9.\]+)\"" $block -> time
        # A view written with ideal clocks (a partition without its tree)
        # reads 0 for the shortest branch, and the taps would then follow
        # its data arcs (run r20)
        if {$time <= 0.0} {
            error "$master: the shortest clock tree arc of $file reads $time ps, a view with ideal clocks"
        }
        return $::env(CLOCK_INSERTION)
    }
    error "no slow view of $master in SLOW_LIB_FILES"
}

# ----------------------------------------------------------------------------
# Register groups
# ----------------------------------------------------------------------------
# A register belongs to the clock gate above it, or else to the buffer that
# drives its clock pin.
proc register_groups {} {
    set groups {}
    foreach inst [$::tile_block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        if {$net eq "NULL"} continue
        set head [driver_pin $net]
        while {$head ne ""} {
            if {[string match ICG* [[[$head getInst] getMaster] getName]]} break
            set upstream [[[$head getInst] findITerm A] getNet]
            set driver [driver_pin $upstream]
            if {$driver eq ""} {
                set head [driver_pin $net]
                break
            }
            set head $driver
        }
        if {$head eq "" || ![string match ICG* [[[$head getInst] getMaster] getName]]} {
            set head [driver_pin $net]
        }
        if {$head eq ""} continue
        set time [arrival_ps $clock_pin]
        if {$time ne ""} {
            dict lappend groups [[$head getInst] getName] $time
        }
    }
    return $groups
}

# Register tap above a group's head, or "" for a head off the taps
proc tap_of {inst} {
    set tap_names {}
    dict for {tap net} $::register_taps {
        dict set tap_names [$net getName] $tap
    }
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    while {$net ne "NULL"} {
        if {[dict exists $tap_names [$net getName]]} {
            return [dict get $tap_names [$net getName]]
        }
        set driver [driver_pin $net]
        if {$driver eq ""} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc groups_by_tap {groups} {
    set by_tap {}
    dict for {head times} $groups {
        dict set by_tap [tap_of [$::tile_block findInst $head]] $head $times
    }
    return $by_tap
}

proc register_mean {groups} {
    set times {}
    dict for {head values} $groups {
        lappend times {*}$values
    }
    mean $times
}

proc report_groups {title} {
    set groups [register_groups]
    set times {}
    dict for {head values} $groups {
        lappend times {*}$values
    }
    utl::info FLW 950 [format "%s: %d registers from %.1f to %.1f ps, mean %.1f, in %d groups." $title \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
        [dict size $groups]]
    dict for {tap members} [groups_by_tap $groups] {
        set times {}
        dict for {head values} $members {
            lappend times {*}$values
        }
        utl::info FLW 957 [format "  %-6s %4d registers from %.1f to %.1f ps, mean %.1f." \
            [expr {$tap eq "" ? "other" : $tap}] [llength $times] [tcl::mathfunc::min {*}$times] \
            [tcl::mathfunc::max {*}$times] [mean $times]]
    }
    return $groups
}

# Nets above one net, up to its register tap, with their arrival
proc nets_above {net} {
    set tap_names {}
    dict for {tap tap_net} $::register_taps {
        lappend tap_names [$tap_net getName]
    }
    set found {}
    while {[$net getName] ni $tap_names} {
        set driver [driver_pin $net]
        if {$driver eq ""} {
            return $found
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return $found
        }
        set net [$input getNet]
        set upstream [driver_pin $net]
        lappend found [list $net [arrival_ps [expr {$upstream eq "" ? $input : $upstream}]]]
    }
    return $found
}

proc remove_empty_tree {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend loads $iterm
            }
        }
        foreach iterm $loads {
            if {![is_dummy_load $iterm]} {
                return
            }
        }
        foreach iterm $loads {
            odb::dbInst_destroy [$iterm getInst]
        }
        set driver [driver_pin $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# ----------------------------------------------------------------------------
# Partition arrivals
# ----------------------------------------------------------------------------
# A partition's registers are clocked at its pin arrival plus its view's
# insertion. The top's registers aim at the latest partition, since the
# port is to be built to the switch's insertion.
proc partition_target {} {
    set values {}
    foreach pin $::partition_pins {
        set master [[[$pin getInst] getMaster] getName]
        set time [arrival_ps $pin]
        set insertion [partition_insertion_ps $master]
        lappend values [expr {$time + $insertion}]
        utl::info FLW 954 [format "%s: clock pin at %.1f ps, insertion %.1f ps, registers at %.1f ps." \
            [[$pin getInst] getName] $time $insertion [expr {$time + $insertion}]]
    }
    set target [tcl::mathfunc::max {*}$values]
    utl::info FLW 952 [format "Partition registers from %.1f to %.1f ps, the top's aim %.1f ps." \
        [tcl::mathfunc::min {*}$values] $target $target]
    return $target
}

proc side_arrivals {side} {
    lmap pin [dict get $::row_pins $side] {arrival_ps $pin}
}

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# The tree builder clones a clock gate whose registers lie far apart and
# leaves the copy's clock pin open. Each copy joins its original's net.
foreach inst [$::tile_block getInsts] {
    if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
    $pin connect [[[$::tile_block findInst $original] findITerm CLK] getNet]
    utl::info FLW 955 "[$inst getName]: clock pin joined to that of $original."
}

set_propagated_clock [all_clocks]
update_arrivals
report_groups "tree as built"

# ----------------------------------------------------------------------------
# Trunk trim
# ----------------------------------------------------------------------------
# The switch's branch buffer is placed on its path, and the split is then
# moved until the other tap's ports stand in the middle of the switch's
# tap's range. A pin far from its tap (116 um on the switch's east edge)
# gets the buffer at the best of six places within a port branch of the
# tap: placed 19 um from the pin, its input saw 138 ps of slew at TT. A pin
# nearer than a port branch (14.5 um on the south edge) has its buffer on
# the detour (clock_tree.tcl), moved until the pin lags its tap's ports by
# nothing: at the tap, the pin was 15.6 ps early.
proc pin_spread {} {
    set times [lmap pin $::partition_pins {arrival_ps $pin}]
    expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# A micron of split moves the two trunks' wire by a micron each, for about
# 1.2 ps at SS to start with
proc trim_split {} {
    set other [expr {$::switch_side eq "north" ? "south" : "north"}]
    set direction [expr {$other eq "north" ? 1 : -1}]
    lassign $::split_range low high
    set rate 1.2
    set previous ""
    for {set round 0} {$round < 4} {incr round} {
        update_arrivals
        set range [concat [side_arrivals $::switch_side] [arrival_ps $::switch_pin]]
        set error [expr {[mean [side_arrivals $other]] - ([tcl::mathfunc::min {*}$range] + \
            [tcl::mathfunc::max {*}$range]) / 2}]
        if {$previous ne "" && abs($error - $previous) > 0.5 && abs($moved) > 0.1} {
            set rate [expr {max(0.3, abs(($previous - $error) / $moved))}]
        }
        if {abs($error) < 1.0} break
        set wanted [expr {min($high, max($low, $::split_y + int(round($direction * $error / $rate * $::dbu))))}]
        if {$wanted == $::split_y} break
        set moved [expr {($wanted - $::split_y) / double($::dbu) * $direction}]
        set previous $error
        place_trunk $wanted
    }
}

proc switch_lag {} {
    update_arrivals
    expr {[arrival_ps $::switch_pin] - [mean [side_arrivals $::switch_side]]}
}

if {$::switch_path < $::branch_length} {
    set low 0
    set high $::branch_length
    place_switch_branch $low
    set low_lag [switch_lag]
    place_switch_branch $high
    set high_lag [switch_lag]
    for {set round 0} {$round < 5 && $high_lag != $low_lag} {incr round} {
        set distance [expr {int($low - ($high - $low) * $low_lag / ($high_lag - $low_lag))}]
        set distance [expr {min($::branch_length, max(0, $distance))}]
        place_switch_branch $distance
        set lag [switch_lag]
        if {abs($lag) < 1.0} break
        if {$lag < 0} {
            set low $distance
            set low_lag $lag
        } else {
            set high $distance
            set high_lag $lag
        }
    }
    trim_split
} else {
    set start_split $::split_y
    set best ""
    set steps 6
    set nearest [expr {$::switch_path - $::branch_length}]
    for {set i 0} {$i < $steps} {incr i} {
        place_trunk $start_split
        place_switch_branch [expr {$nearest + ($::switch_path - $nearest) * $i / ($steps - 1)}]
        trim_split
        update_arrivals
        set spread [pin_spread]
        if {$best eq "" || $spread < $best_spread} {
            set best [list $::switch_distance $::split_y]
            set best_spread $spread
        }
    }
    place_switch_branch [lindex $best 0]
    place_trunk [lindex $best 1]
}
set switch_buffer [$::tile_block findInst clkbuf_fabric_$::switch_name]
join_fence_at $switch_buffer {*}[pin_center [$switch_buffer findITerm A]]
update_arrivals
utl::info FLW 963 [format "Trunk trimmed: switch branch buffer %.1f um from the pin, split at y %.1f um,\
    pins within %.1f ps." [expr {$::switch_distance / double($::dbu)}] [expr {$::split_y / double($::dbu)}] \
    [pin_spread]]
partition_target

# ----------------------------------------------------------------------------
# Register groups to their tap's mean
# ----------------------------------------------------------------------------
# The small gates that wait for the tree join the clock net of their
# nearest register here, so that they are balanced with the rest, and only
# the SRAMs are left to the common hook. Every gate is made the strongest
# ICG. The groups under each tap are brought to the arrival of the tap's
# median register: an early group gets delay buffers at its gate or leaf
# buffer, and a later one moves up its own branch, never above its tap,
# where that helps. The large gates' groups lie up to 150 ps behind the
# plain registers of their tap (the engine's), so a higher share would
# hold the whole tap back by as much.
set sram_sinks {}
foreach entry $::late_sinks {
    lassign $entry kind inst_name pin_name registers
    if {$kind ne "gate"} {
        lappend sram_sinks $entry
        continue
    }
    set pin [[$::tile_block findInst $inst_name] findITerm $pin_name]
    lassign [pin_center $pin] x y
    set nearest ""
    foreach name $registers {
        lassign [[$::tile_block findInst $name] getLocation] register_x register_y
        set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    $pin connect [[[$::tile_block findInst $nearest] findITerm CLK] getNet]
}
set ::late_sinks $sram_sinks

foreach inst [$::tile_block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
        $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
    }
}
update_arrivals

set delay_index 0
for {set round 0} {$round < 2} {incr round} {
    dict for {tap groups} [groups_by_tap [register_groups]] {
        set ranked {}
        set count 0
        dict for {head times} $groups {
            lappend ranked [list [mean $times] [llength $times]]
            incr count [llength $times]
        }
        set seen 0
        foreach entry [lsort -real -index 0 $ranked] {
            lassign $entry target size
            incr seen $size
            if {$seen >= 0.5 * $count} break
        }
        dict for {head times} $groups {
            set offset [expr {[mean $times] - $target}]
            set inst [$::tile_block findInst $head]
            if {abs($offset) < 15.0} continue
            set gate [string match ICG* [[$inst getMaster] getName]]
            set input [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
            set wanted [expr {[arrival_ps $input] - $offset}]
            lassign [pin_center $input] x y

            # A buffer that also drives buffers is delayed on its registers'
            # side only, and is not moved
            set sinks {}
            if {!$gate} {
                foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                    if {[$iterm isOutputSignal] || [is_dummy_load $iterm]} continue
                    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                        lappend sinks $iterm
                    } else {
                        set sinks {}
                        break
                    }
                }
                if {[llength $sinks] < [llength [[[$inst findITerm Y] getNet] getITerms]] - 1} {
                    set input ""
                }
            }

            if {$offset < 0} {
                set stages [expr {int(round(-$offset / 25.0))}]
                if {$input ne ""} {
                    set source [$input getNet]
                    set loads [list $input]
                } else {
                    set source [[$inst findITerm Y] getNet]
                    set loads {}
                    foreach iterm [$source getITerms] {
                        if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                            lappend loads $iterm
                        }
                    }
                    lassign [pin_center [lindex $loads 0]] x y
                }
                foreach iterm $loads {
                    $iterm disconnect
                }
                for {set i 0} {$i < $stages} {incr i} {
                    set source [new_buffer $::delay_buffer clkbuf_balance_$delay_index $source $x $y]
                    incr delay_index
                }
                foreach iterm $loads {
                    $iterm connect $source
                }
                continue
            }
            if {$input eq ""} continue

            # A micron of new wire counts as a fifth of a picosecond
            set best ""
            set best_cost ""
            foreach entry [nets_above [$input getNet]] {
                lassign $entry net time
                if {$time eq ""} continue
                set distance 0.0
                set driver [driver_pin $net]
                if {$driver ne ""} {
                    lassign [pin_center $driver] driver_x driver_y
                    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
                }
                set cost [expr {abs($time - $wanted) + 0.2 * $distance}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best $net
                    set best_cost $cost
                }
            }
            if {$best eq "" || $best_cost > $offset - 5.0} continue
            set old [$input getNet]
            $input disconnect
            $input connect $best
            remove_empty_tree $old
        }
    }
    update_arrivals
    report_groups "round [expr {$round + 1}] of balance"
}

# ----------------------------------------------------------------------------
# Tap delays
# ----------------------------------------------------------------------------
# Delay stages of the trunk's buffer stand along each group's feed wire, a
# hop apart, and fold back along it where the wire is shorter than the
# stages need. A hop is never longer than the wire, since stages stacked at
# its two ends are joined by exactly its length. With long hops the stages
# carry wire as the trunk does, so that their delay scales more like the
# partitions' from corner to corner than a chain of bare buffers would.
proc point_along {points distance} {
    set from [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set length [path_length $from $point]
        if {$distance <= $length} {
            return [along_path $from $point $distance]
        }
        set distance [expr {$distance - $length}]
        set from $point
    }
    return $from
}

proc build_stages {tap count hop} {
    remove_stages $tap
    set points [group_path $tap]
    set total [path_total $points]
    set hop [expr {min($hop, max($total, 1))}]
    if {($count + 1) * $hop < $total} {
        set hop [expr {$total / ($count + 1)}]
    }

    set input [[$::tile_block findInst clkbuf_fabric_regs_$tap] findITerm A]
    set source [$input getNet]
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
        set distance [expr {int(fmod(($i + 1) * $hop, 2 * $total))}]
        if {$distance > $total} {
            set distance [expr {2 * $total - $distance}]
        }
        set source [new_buffer $::trunk_master clkbuf_fabric_delay_${tap}_$i $source \
            {*}[point_along $points $distance]]
    }
    $input connect $source
}

# Every buffer between a feed and its tap goes, the tree builder's repeater
# of a long feed wire too: left on the feed's net, it would load it with
# the wire to its old place.
proc remove_stages {tap} {
    set input [[$::tile_block findInst clkbuf_fabric_regs_$tap] findITerm A]
    set feed [$::tile_block findInst clkbuf_fabric_feed_$tap]
    set net [$input getNet]
    $input disconnect
    while {$net ne "NULL"} {
        set driver [driver_pin $net]
        if {$driver eq "" || [$driver getInst] eq $feed} break
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upstream
    }
    $input connect [[$feed findITerm Y] getNet]
}

proc tap_mean {tap} {
    mean [lmap pin [dict get $::tap_registers $tap] {arrival_ps $pin}]
}

# Clock pins of the registers below each tap, which the stages above do
# not change
proc collect_tap_registers {} {
    set ::tap_registers {}
    foreach inst [$::tile_block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm CLK]
        if {[$pin getNet] eq "NULL" || [arrival_ps $pin] eq ""} continue
        set driver [driver_pin [$pin getNet]]
        if {$driver eq ""} continue
        set tap [tap_of [$driver getInst]]
        if {$tap ne ""} {
            dict lappend ::tap_registers $tap $pin
        }
    }
}

proc try_stages {tap count hop} {
    build_stages $tap $count $hop
    update_arrivals
    tap_mean $tap
}

proc path_total {points} {
    set total 0
    set from [lindex $points 0]
    foreach point [lrange $points 1 end] {
        incr total [path_length $from $point]
        set from $point
    }
    return $total
}

# The count is the least that reaches the aim at the longest hop, and the
# hop is then shortened to meet it. A long feed wire needs stages of its
# own, at most a hop apart, before any delay is counted.
proc fit_stages {target} {
    collect_tap_registers
    set longest [expr {int($::trunk_span * $::dbu)}]
    set shortest [expr {$longest / 5}]
    dict for {tap net} $::register_taps {
        set least [expr {max(0, int(ceil([path_total [group_path $tap]] / double($longest))) - 1)}]
        set base [try_stages $tap $least $longest]
        set count [expr {max($least, [dict get $::stage_counts $tap])}]
        set stage 40.0
        set time [try_stages $tap $count $longest]
        for {set round 0} {$round < 6} {incr round} {
            if {$count > $least} {
                set stage [expr {max(10.0, ($time - $base) / ($count - $least))}]
            }
            set wanted [expr {$least + max(0, int(ceil(($target - $base) / $stage - 0.1)))}]
            if {$wanted == $count} break
            set count $wanted
            set time [try_stages $tap $count $longest]
        }
        if {$time < $target - 2.0} {
            incr count
            set time [try_stages $tap $count $longest]
        }
        set hop $longest
        if {$count > 0 && $time > $target + 2.0} {
            set low_hop $shortest
            set low_time [try_stages $tap $count $shortest]
            set high_hop $longest
            set high_time $time
            for {set round 0} {$round < 4 && $high_time - $low_time > 1.0} {incr round} {
                set hop [expr {int($low_hop + ($high_hop - $low_hop) * ($target - $low_time) / ($high_time - $low_time))}]
                set hop [expr {min($longest, max($shortest, $hop))}]
                set time [try_stages $tap $count $hop]
                if {abs($time - $target) < 1.0} break
                if {$time < $target} {
                    set low_hop $hop
                    set low_time $time
                } else {
                    set high_hop $hop
                    set high_time $time
                }
            }
        }
        set time [try_stages $tap $count $hop]
        dict set ::stage_counts $tap $count
        dict set ::stage_hops $tap $hop
        utl::info FLW 958 [format "%s registers: %d delay stages, hop %.1f um, mean %.1f ps for %.1f ps." \
            $tap $count [expr {$hop / double($::dbu)}] $time $target]
    }
}

set ::stage_counts {}
set ::stage_hops {}
dict for {tap net} $::register_taps {
    dict set ::stage_counts $tap 0
    dict set ::stage_hops $tap [expr {int($::trunk_span * $::dbu)}]
}
set target [partition_target]
fit_stages $target
report_groups "tap delays"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Balance buffers whose loads lie in one fence join it (fences.tcl). The
# delay stages join only the fence they stand in: joined along their chain
# from the tap, as a balance buffer is, the engine's fence drew the east
# stages onto one spot at its edge, and the first of them then drove 175 um
# of wire (150 ps of slew at TT). The stages are fitted once more on the
# legal placement.
source [file join [file dirname [info script]] fences.tcl]

join_fences {^clkbuf_balance_}
detailed_placement
update_arrivals
set target [partition_target]
fit_stages $target
detailed_placement
update_arrivals
partition_target
report_groups "legalized before repair"

# ----------------------------------------------------------------------------
# SRAMs, small gates, port budgets and repair
# ----------------------------------------------------------------------------
source $::env(PROJECT)/flow/common/clock_tree_done.tcl

# Repair buffers and the small gates' buffers into the fences, and a
# second repair for what legalizing them again moved
join_fences {^(hold|rebuffer|split|clkbuf_gate_|clkbuf_bank_)}
detailed_placement
estimate_parasitics -placement
repair_timing_helper
join_fences {^(hold|rebuffer|split)}
detailed_placement
check_placement -verbose

# The second repair's buffers get their supply pins (the stage check found
# 30 loose ones on hold buffers without this)
global_connect
estimate_parasitics -placement
partition_target
report_groups "after repair"
report_stage_figures 4_cts

# ----------------------------------------------------------------------------
# Clock routing rules
# ----------------------------------------------------------------------------
# The global router drops a non-default rule at a time where the tile
# overflows and starts its rounds again, so the tree builder's nets keep
# none. The trunk's and branches' few nets keep double width and spacing
# on M5 and M6, which the wire model of the taps assumes.
foreach net [$::tile_block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
create_ndr -name clock_trunk -spacing {M5 *2 M6 *2} -width {M5 *2 M6 *2}
foreach net $::trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
