# ============================================================================
# clock_tree_done.tcl : partition clock chains and tile balance after the tree
# ============================================================================

# The tree builder hangs the partitions and the large clock gates on a macro
# tree that reaches them long before the tile's registers, and balances
# gated branches against free ones only coarsely.

# Arrivals are the latest rising ones, which are the slow corner's, where
# the views' insertion delays are largest
set ::tile_block   [ord::get_db_block]
set ::tile_clock   fabric_clk
set ::span_buffer  BUFx12_ASAP7_75t_L
set ::delay_buffer BUFx4_ASAP7_75t_L
set ::span_um      80.0

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_center {} {
    set box [[lindex [[$::tile_block findBTerm $::tile_clock] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_dummy_load {iterm} {
    string match clkload* [[$iterm getInst] getName]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc new_buffer {master name source x y} {
    set buffer [odb::dbInst_create $::tile_block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::tile_block [regsub {^clkbuf_} $name clknet_]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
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

# Mid-point of a view's clock insertion, from its clock tree arcs
proc view_insertion_ps {master} {
    foreach file $::env(SLOW_LIB_FILES) {
        if {[file tail $file] ne "${master}_slow.lib"} continue
        set channel [open $file]
        set text [read $channel]
        close $channel
        set start [string first "pin(\"$::tile_clock\")" $text]
        set block [string range $text $start [string first "pin(" $text [expr {$start + 10}]]]
        set times {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            regexp "$kind;\\s*cell_rise\\(scalar\\)\\s*\\x7b\\s*values\\(\"(\[0-9.\]+)\"" $block -> time
            lappend times $time
        }
        # A view written with ideal clocks (a partition without its tree)
        # reads 0 for the shortest branch, and the chains would then follow
        # its data arcs (run r20)
        if {[lindex $times 0] <= 0.0} {
            error "$master: the clock tree arcs of $file read [join $times { to }] ps, a view with ideal clocks"
        }
        return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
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
    return $groups
}

# Nets above one net, up to the port, with their arrival
proc nets_above {net} {
    set found {}
    while {1} {
        set driver [driver_pin $net]
        if {$driver eq ""} {
            lappend found [list $net [arrival_ps [lindex [$net getITerms] 0]]]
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
}

# ----------------------------------------------------------------------------
# Partitions off the macro tree
# ----------------------------------------------------------------------------
# Tree nets left with dummy loads only go, with their buffers.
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

# The tree builder clones a clock gate whose registers lie far apart and
# leaves the copy's clock pin open. Each copy joins its original's net.
foreach inst [$::tile_block getInsts] {
    if {![regexp {^clone_\d+_(.*)$} [$inst getName] -> original]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
    $pin connect [[[$::tile_block findInst $original] findITerm CLK] getNet]
    utl::info FLW 955 "[$inst getName]: clock pin joined to that of $original."
}

set ::partition_pins {}
set emptied {}
foreach inst [$::tile_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm $::tile_clock]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    lappend emptied [$pin getNet]
    $pin disconnect
    lappend ::partition_pins $pin
}
foreach net [lsort -unique $emptied] {
    if {![catch {$net getName}]} {
        remove_empty_tree $net
    }
}
utl::info FLW 951 "[llength $::partition_pins] partition clock pins taken off the tree."

set_propagated_clock [all_clocks]
update_arrivals
report_groups "tree as built"

# ----------------------------------------------------------------------------
# Register groups to the tile's mean
# ----------------------------------------------------------------------------
# The small gates that wait for the tree join the clock net of their
# nearest register here, so that they are balanced with the rest, and only
# the SRAMs are left to the common hook. Every gate is made the strongest
# ICG. Legalization moves the tree's buffers far at this utilization, so
# that leaves end up to 100 ps apart, mostly by the wire to a displaced
# buffer. The groups are therefore brought up to the arrival that nine
# registers in ten reach by then: an early group gets delay buffers at its
# gate or leaf buffer, and a later one moves up its own branch where that
# helps.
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
    set groups [register_groups]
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
        if {$seen >= 0.9 * $count} break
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
                set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / 1000.0}]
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
    update_arrivals
    report_groups "round [expr {$round + 1}] of balance"
}

# ----------------------------------------------------------------------------
# Partition clock chains
# ----------------------------------------------------------------------------
# Span buffers at most 80 um apart run from the clock port to each partition
# pin, and delay buffers beside the pin make up the rest.
proc build_chain {pin extra} {
    set name [[$pin getInst] getName]
    lassign [port_center] start_x start_y
    lassign [pin_center $pin] end_x end_y
    set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / 1000.0}]
    set spans [expr {max(1, int(ceil($length / $::span_um)))}]
    set source [[$::tile_block findBTerm $::tile_clock] getNet]
    for {set i 0} {$i < $spans + $extra} {incr i} {
        if {$i < $spans} {
            set fraction [expr {double($i) / $spans}]
            set x [expr {round($start_x + ($end_x - $start_x) * $fraction)}]
            set y [expr {round($start_y + ($end_y - $start_y) * $fraction)}]
            set source [new_buffer $::span_buffer clkbuf_${name}_$i $source $x $y]
        } else {
            set source [new_buffer $::delay_buffer clkbuf_${name}_$i $source $end_x $end_y]
        }
    }
    $pin connect $source
}

proc remove_chain {pin} {
    set name [[$pin getInst] getName]
    $pin disconnect
    foreach inst [$::tile_block getInsts] {
        if {[string match clkbuf_${name}_* [$inst getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    foreach net [$::tile_block getNets] {
        if {[string match clknet_${name}_* [$net getName]]} {
            odb::dbNet_destroy $net
        }
    }
}

foreach pin $::partition_pins {
    build_chain $pin 0
}
update_arrivals
set target [register_mean [register_groups]]
set late 0.0
foreach pin $::partition_pins {
    set master [[[$pin getInst] getMaster] getName]
    set late [expr {max($late, [arrival_ps $pin] + [view_insertion_ps $master] - $target)}]
}

# When the shortest chain still reaches a partition too late, the tile's
# tree goes behind delay buffers at the port
if {$late > 10.0} {
    set port_net [[$::tile_block findBTerm $::tile_clock] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {![string match clkbuf_u_* [[$iterm getInst] getName]]} {
            lappend loads $iterm
        }
    }
    lassign [port_center] x y
    set source $port_net
    set count [expr {int(round($late / 15.0))}]
    for {set i 0} {$i < $count} {incr i} {
        set source [new_buffer $::span_buffer clkbuf_tile_delay_$i $source [expr {$x + 3000 * ($i + 1)}] $y]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $source
    }
    update_arrivals
    set target [register_mean [report_groups "tile tree delayed"]]
    utl::info FLW 953 [format "Tile tree behind %d buffers, %.1f ps late before." $count $late]
}

foreach pin $::partition_pins {
    set master [[[$pin getInst] getMaster] getName]
    set wanted [expr {$target - [view_insertion_ps $master]}]
    set extra 0
    set step 25.0
    set time [arrival_ps $pin]
    for {set round 0} {$round < 4} {incr round} {
        set more [expr {int(round(($wanted - $time) / $step))}]
        if {$more == 0 || $extra + $more < 0} break
        set before $time
        incr extra $more
        remove_chain $pin
        build_chain $pin $extra
        update_arrivals
        set time [arrival_ps $pin]
        if {abs($time - $before) > 1.0} {
            set step [expr {max(5.0, abs(($time - $before) / $more))}]
        }
    }
    utl::info FLW 954 [format "%s: clock pin at %.1f ps for %.1f ps, view insertion %.1f ps, %d delay buffers." \
        [[$pin getInst] getName] $time $wanted [view_insertion_ps $master] $extra]
}
report_groups "partitions chained"

# ----------------------------------------------------------------------------
# SRAMs, small gates, port budgets and repair
# ----------------------------------------------------------------------------
# Buffers whose loads lie in one fence join it (fences.tcl).
source [file join [file dirname [info script]] fences.tcl]

join_fences {^clkbuf_balance_}
detailed_placement
update_arrivals
report_groups "legalized before repair"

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
report_stage_figures 4_cts

# ----------------------------------------------------------------------------
# Clock routing rules
# ----------------------------------------------------------------------------
# The global router drops a non-default rule at a time where the tile
# overflows and starts its rounds again, so no clock net keeps one.
foreach net [$::tile_block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
