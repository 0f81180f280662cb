# ============================================================================
# route_repair.tcl : setup repair on the routed database
# ============================================================================
# Run in the final stage's fill step (POST_DENSITY_FILL_TCL) on the routed
# database with its filler cells, ahead of the final report and the GDS.
# The clock tree, the registers and the clock gates keep their masters and
# places throughout.
#
# The kit's LVT, RVT and SLVT cells of one name have the same outline, pins
# and obstructions and differ only in their threshold layers, so a swap to
# the SLVT twin needs no placement or routing change. Paths that remain
# short then get larger drives on their logic cells, in the space of the
# filler cells beside them. The nets of every cell that changed footprint
# are routed again in detail on their global route, with every other wire
# kept. The routing stage's markers are left as they are: with their nets
# routed again, the switch kept 4 (trial of run r39), and with the supply
# via stacks beside them taken out as well, it ended with 7.
#
# A swapped or sized cell on a path that is then short of the hold margin
# is put back. Slack is read from path searches only: with a pin's
# slack_min read before and after a swap, the timer gave -975 ps of setup
# for one register's swap, which a session without those reads timed at
# -19.0 ps (trials of run r39 on run r36's switch).
#
# Environment: REPAIR_SETUP_MARGIN and REPAIR_HOLD_MARGIN (ps),
# REPAIR_ROUNDS, REPAIR_SIZE (0 keeps every footprint, so that nothing is
# routed again; 1 if unset), REPAIR_ROUTE_ITERATIONS, REPAIR_ROUTE_ATTEMPTS, and the
# flow's DONT_USE_CELLS, CORNERS, NUM_CORES, PLATFORM_DIR, RESULTS_DIR and
# REPORTS_DIR.

# ORFS sources a hook inside a procedure, so shared names are global
set ::repair_db    [ord::get_db]
set ::repair_block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
source $::env(PROJECT)/flow/common/sizing.tcl

# ----------------------------------------------------------------------------
# Timing at the flow's own extraction
# ----------------------------------------------------------------------------
# The extractor rewrites each net's wires in its own order. With the
# extraction in this session, the detailed router then reported 8,691
# nets whose pins their guides missed and broken connections on most nets
# (trial of run r39), so the database is extracted in a session
# of its own.
set_propagated_clock [all_clocks]
exec env EXTRACT_ODB=$results/5_route.odb EXTRACT_SPEF=$results/6_1_repair.spef \
    PLATFORM_DIR=$::env(PLATFORM_DIR) openroad -no_init -exit -threads $::env(NUM_CORES) \
    $::env(PROJECT)/flow/common/route_extract.tcl >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/6_1_repair.spef
}

proc repair_figures {title} {
    utl::info FLW 980 [format "%s: setup %.1f ps, hold %.1f ps." $title \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}

set setup_margin [expr {$::env(REPAIR_SETUP_MARGIN) + 0.0}]
set hold_margin  [expr {$::env(REPAIR_HOLD_MARGIN) + 0.0}]
repair_figures "routed"

# ----------------------------------------------------------------------------
# Threshold swaps
# ----------------------------------------------------------------------------
# A register's swap keeps its pins, so registers take part here
proc slvt_twin {master} {
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base flavor]} {
        return ""
    }
    set name ${base}_ASAP7_75t_SL
    if {[barred $name]} {
        return ""
    }
    set twin [$::repair_db findMaster $name]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set tried [dict create]
set swapped 0
set swaps_undone 0
for {set round 0} {$round < $::env(REPAIR_ROUNDS)} {incr round} {
    set batch [dict create]
    foreach inst [path_cells max $setup_margin] {
        set name [$inst getName]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set twin [slvt_twin [$inst getMaster]]
        if {$twin eq "" || [drives_clock $inst] || [[$inst getMaster] isBlock]} continue
        dict set batch $name [$inst getMaster]
        $inst swapMaster $twin
    }
    if {[dict size $batch] == 0} break
    lassign [undo_for_hold $batch $hold_margin] batch undone
    incr swapped [dict size $batch]
    incr swaps_undone $undone
    repair_figures "swap round [expr {$round + 1}]: [dict size $batch] cells to SLVT, $undone put back for hold"
}
utl::info FLW 981 "$swapped cells swapped to SLVT, $swaps_undone put back for hold."

# ----------------------------------------------------------------------------
# Hold by slower twins
# ----------------------------------------------------------------------------
# Paths still short of the hold margin take the slower twins of their logic
# cells (LVT, then RVT), as long as setup through the cell stays above the
# setup margin or where it was. In run r41 these were outputs whose drivers
# the global route hook had sized up (ps_tx_valid -3.3 ps at FF).
proc slower_twins {master} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base flavor]} {
        return {}
    }
    set order {SL L R}
    set twins {}
    foreach other [lrange $order [expr {[lsearch -exact $order $flavor] + 1}] end] {
        set name ${base}_ASAP7_75t_$other
        if {[barred $name]} continue
        set twin [$::repair_db findMaster $name]
        if {$twin ne "NULL"} {
            lappend twins $twin
        }
    }
    return $twins
}

# Worst slack of one kind of the paths through a cell's outputs, in ps
proc slack_through {inst kind} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        foreach path [find_timing_paths -path_delay $kind -through $pin] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set slowed [dict create]
for {set round 0} {$round < $::env(REPAIR_ROUNDS)} {incr round} {
    set count 0
    foreach inst [path_cells min $hold_margin] {
        set name [$inst getName]
        if {[dict exists $slowed $name] || [fixed_cell $inst]} continue
        set old       [$inst getMaster]
        set best      $old
        set best_hold [slack_through $inst min]
        set floor     [expr {min($setup_margin, [slack_through $inst max])}]
        foreach twin [slower_twins $old] {
            $inst swapMaster $twin
            set hold [slack_through $inst min]
            if {$hold > $best_hold + 0.1 && [slack_through $inst max] >= $floor} {
                set best      $twin
                set best_hold $hold
            }
        }
        $inst swapMaster $best
        if {$best ne $old} {
            dict set slowed $name $old
            incr count
        }
    }
    if {$count == 0} break
    repair_figures "hold round [expr {$round + 1}]: $count cells to slower twins"
}
utl::info FLW 986 "[dict size $slowed] cells swapped to slower twins for hold."

# ----------------------------------------------------------------------------
# Larger drives
# ----------------------------------------------------------------------------
# Filler cells by row, so that a sized cell can grow into the filler to its
# right and no other cell moves
set ::row_fillers [dict create]
foreach inst [$::repair_block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend ::row_fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set ::core_right [[$::repair_block getCoreArea] xMax]

# The fillers that a cell would cover as the given master, or "none" where
# anything else stands in the way
proc fillers_covered {inst master} {
    if {[$inst getOrient] ni {R0 MX}} {
        return none
    }
    set box [$inst getBBox]
    set left  [$box xMax]
    set right [expr {[$box xMin] + [$master getWidth]}]
    if {$right > $::core_right} {
        return none
    }
    set covered {}
    set free 0
    if {[dict exists $::row_fillers [$box yMin]]} {
        foreach entry [dict get $::row_fillers [$box yMin]] {
            lassign $entry x0 x1 filler
            if {$x1 <= $left || $x0 >= $right} continue
            lappend covered $filler
            incr free [expr {min($x1, $right) - max($x0, $left)}]
        }
    }
    if {$free < $right - $left} {
        return none
    }
    return $covered
}

proc worst_setup {} {
    expr {[sta::worst_slack_cmd max] * 1e12}
}


# Each cell on a short path takes the larger drive that gains the most on
# the paths through it, where the level's worst slack does not fall and
# filler cells give it room. Sized cells that made their neighbours move
# left the switch's dense pin areas with 33 markers after 20 rounds of
# detailed routing (trial of run r39), so no other cell moves.
set size_rounds [expr {[info exists ::env(REPAIR_SIZE)] && !$::env(REPAIR_SIZE) ? 0 : $::env(REPAIR_ROUNDS)}]
set sized [dict create]
set sizes_undone 0
for {set round 0} {$round < $size_rounds} {incr round} {
    set batch [dict create]
    foreach inst [path_cells max $setup_margin] {
        set name [$inst getName]
        if {[dict exists $sized $name] || [dict exists $batch $name] || [fixed_cell $inst]} continue
        set old [$inst getMaster]
        set best $old
        set best_slack [slack_through $inst max]
        set level_slack [worst_setup]
        foreach candidate [larger_drives $old] {
            if {[fillers_covered $inst $candidate] eq "none"} continue
            $inst swapMaster $candidate
            set slack [slack_through $inst max]
            if {$slack > $best_slack + 0.5 && [worst_setup] >= $level_slack - 0.05} {
                set best $candidate
                set best_slack $slack
            }
        }
        $inst swapMaster $best
        if {$best ne $old} {
            dict set batch $name $old
        }
    }
    if {[dict size $batch] == 0} break
    lassign [undo_for_hold $batch $hold_margin] batch undone
    incr sizes_undone $undone
    dict for {name old} $batch {
        dict set sized $name $old
    }
    repair_figures "size round [expr {$round + 1}]: [dict size $batch] cells sized up, $undone put back for hold"
}
utl::info FLW 982 "[dict size $sized] cells sized up, $sizes_undone put back for hold."

# ----------------------------------------------------------------------------
# Slew by stronger drivers
# ----------------------------------------------------------------------------
# A net that routing made slower than its limit gets its driver's SLVT
# twin, or else a larger drive in the filler room beside it. In run r41 a
# BUFx5 driving 50 loads over 30 um reached 0.323 ns at SS (limit 0.32).
#
# Sign-off's extraction reads more slew than the flow's on some nets: in
# run r43 it found 8 pins of the switch over the limit at SS (worst 0.331
# ns, a BUFx6f on 60 loads), where this step saw one driver over. Drivers
# are therefore chosen against a limit 5% below the kit's 320 ps, and the
# count below is against that limit.
set_max_transition [expr {0.95 * 320}] [current_design]
proc slew_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name term]} continue
        set inst [$::repair_block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $term] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [lsearch -exact $drivers [$iterm getInst]] < 0} {
                lappend drivers [$iterm getInst]
            }
        }
    }
    return $drivers
}

set strengthened [dict create]
set slew_sized   [dict create]
foreach inst [slew_drivers] {
    set name [$inst getName]
    if {[fixed_cell $inst] || [dict exists $sized $name]} continue
    set old [$inst getMaster]
    set twin [slvt_twin $old]
    if {$twin ne ""} {
        $inst swapMaster $twin
        if {[lsearch -exact [slew_drivers] $inst] < 0} {
            dict set strengthened $name $old
            continue
        }
        $inst swapMaster $old
    }
    foreach candidate [expr {$size_rounds > 0 ? [larger_drives $old] : {}}] {
        if {[fillers_covered $inst $candidate] eq "none"} continue
        $inst swapMaster $candidate
        if {[lsearch -exact [slew_drivers] $inst] < 0} {
            dict set slew_sized $name $old
            break
        }
        $inst swapMaster $old
    }
}
lassign [undo_for_hold [dict merge $strengthened $slew_sized] $hold_margin] kept slew_undone
set strengthened [dict filter $kept key {*}[dict keys $strengthened]]
dict for {name old} [dict filter $kept key {*}[dict keys $slew_sized]] {
    dict set sized $name $old
}
utl::info FLW 988 "[dict size $strengthened] slew drivers to SLVT and [dict size $slew_sized] sized, $slew_undone put back for hold; [llength [slew_drivers]] drivers still over the slew limit."
# The kit's limit again for the rest of the stage
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------------
# Room for the sized cells
# ----------------------------------------------------------------------------
set fillers {}
foreach inst [$::repair_block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] && $master ni $fillers} {
        lappend fillers $master
    }
}
if {[dict size $sized] > 0} {
    set covered {}
    dict for {name old} $sized {
        set inst [$::repair_block findInst $name]
        set master [$inst getMaster]
        $inst swapMaster $old
        lappend covered {*}[fillers_covered $inst $master]
        $inst swapMaster $master
    }
    foreach filler [lsort -unique $covered] {
        odb::dbInst_destroy $filler
    }
    filler_placement $fillers
    global_connect
}

# ----------------------------------------------------------------------------
# Detailed route of the changed nets
# ----------------------------------------------------------------------------
proc signal_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc destroy_wires {names} {
    foreach name $names {
        set net [$::repair_block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set nets {}
dict for {name old} $sized {
    lappend nets {*}[signal_nets [$::repair_block findInst $name]]
}
set nets [lsort -unique $nets]
utl::info FLW 983 "[dict size $sized] cells sized; [llength $nets] nets routed again."

if {[llength $nets] > 0} {
    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    destroy_wires $nets

    # The router can stop on a pin of an untouched cell that it finds
    # without an access point among the kept wires (DRT-1231). That cell's
    # nets are then routed again too, and the pin is read from the router's
    # messages, which go to the log after each attempt.
    set seen {}
    for {set attempt 1} {1} {incr attempt} {
        sta::redirect_string_begin
        set failed [catch {detailed_route -output_drc $reports/6_1_repair_drc.rpt {*}$route_args \
            -droute_end_iter $::env(REPAIR_ROUTE_ITERATIONS) -verbose 1} message]
        set text [sta::redirect_string_end]
        puts $text
        if {!$failed} break
        set more {}
        foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            if {$pin in $seen} continue
            lappend seen $pin
            set inst [$::repair_block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst ne "NULL"} {
                lappend more {*}[signal_nets $inst]
            }
        }
        if {[llength $more] == 0 || $attempt >= $::env(REPAIR_ROUTE_ATTEMPTS)} {
            error "route_repair: detailed route stopped at attempt $attempt: $message"
        }
        utl::info FLW 987 "attempt $attempt stopped on a pin without access; [llength $more] more nets routed again."
        destroy_wires $more
        lappend nets {*}$more
    }
    foreach name $nets {
        set net [$::repair_block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "route_repair: net $name has no wires after the detailed route"
        }
    }
}

check_placement
orfs_write_db $results/6_1_fill.odb
