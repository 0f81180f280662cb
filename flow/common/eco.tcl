# ============================================================================
# eco.tcl : one repair round on a routed level, routed again in the session
# ============================================================================
# Run by a level's eco stage through the flow's 'run' target, so that the
# level's corners, libraries and hooks are those of its other stages. It
# reads the routed database with its filler cells (5_route.odb), times it at
# the flow's own extraction at the slow and fast corners, and in one round:
#   1. gives each clock net whose slowest sink slew at SS exceeds
#      ECO_CLOCK_SLEW (0: none) new drive: a net of four or more sinks is
#      split along its sinks' longer spread, and the half farther from the
#      driver gets a copy of the driver (its inputs on the same nets) at
#      its centroid, so that no sink's clock gets a level more; a smaller
#      net gets its driver sized up to ECO_CLOCK_BUFFER where that is
#      stronger, or else a buffer half way to its sinks. A buffer below the
#      driver for each half (run r30, round 1) added 145 ps at SS to one
#      leaf's clock once routed. The repairs of step 2 time the new clock
#      nets without wires;
#   2. repairs slew and load, then setup in at most ECO_SETUP_ITERATIONS
#      iterations, then hold at both corners (at output ports only with
#      ECO_HOLD_OUTPUTS);
#   3. drops the fences and legalizes, with unchanged registers, clock
#      gates and clock buffers held in place;
#   4. destroys every signal net's wires and routes the level again, globally
#      with its own arguments (GLOBAL_ROUTE_ARGS, its blocks on their
#      routing views) and in detail under a routing blockage on the layer
#      above its range, puts the filler cells back and writes
#      6_1_fill.odb and 6_1_fill.sdc, from which the final stage goes on.
#
# The detailed router lays every net along its guides again, also where it
# keeps a net's wires: with only the changed nets' wires destroyed it stood
# at 281,413 markers at 30% of its first round on the tile (trial 4 of run
# r30), and at 775,401 on the switch (run r29). An incremental global
# route in this session, of the changed nets only, took 20 to 34 minutes
# on the tile and ended with congestion each time (trials 4 to 7 of run
# r30), after which the detailed router's first round left 24,185 to
# 30,650 markers, against 7,821 in the routing stage. The round therefore
# routes the whole level again from its own global route, as the routing
# stages do.
#
# The detailed router can stop with DRT-1231 on a pin without an access
# point (runs r26 and r29 on the switch, with the untouched nets' wires
# kept). The nets of such a cell are then routed again globally, up to
# ECO_ROUTE_ATTEMPTS times.
#
# Environment (besides the flow's): PROJECT, LEVEL, ECO_CLOCK_SLEW (ps),
# ECO_CLOCK_BUFFER, ECO_SETUP_ITERATIONS, ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN (ps), ECO_HOLD_BUFFER_PERCENT (hold buffers at most, in
# percent of the instances), ECO_HOLD_OUTPUTS (1: repair hold at output
# ports too), ECO_ROUTE_ITERATIONS, ECO_ROUTE_ATTEMPTS,
# ECO_PLACE_REACH (um, x and y), ECO_LOG (this session's log).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
set level_dir $::env(PROJECT)/flow/$::env(LEVEL)

proc eco_figures {title} {
    utl::info FLW 970 [format "%s: setup %.1f ps, hold %.1f ps, %d instances." $title \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [llength [[ord::get_db_block] getInsts]]]
}

# ----------------------------------------------------------------------------
# Timing at the routed database's own extraction
# ----------------------------------------------------------------------------
read_db $results/5_route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/$::env(LEVEL).sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_eco_in.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $results/5_eco_in.spef
}
eco_figures "routed"

set block [ord::get_db_block]
set before [dict create]
set fillers {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set before [$inst getName] [list $master {*}[$inst getLocation]]
    if {[string match FILLER* $master] && $master ni $fillers} {
        lappend fillers $master
    }
}
if {[llength $fillers] == 0} {
    error "eco: $results/5_route.odb has no filler cells"
}
remove_fillers


# ----------------------------------------------------------------------------
# 1. Clock nets with slow sinks
# ----------------------------------------------------------------------------
proc clock_sinks {} {
    set pins [get_pins -quiet -of_objects [all_registers] -filter "is_clock"]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}

proc slow_clock_nets {limit} {
    set nets [dict create]
    foreach pin [clock_sinks] {
        set slew [get_property $pin slew_max]
        if {$slew <= $limit} continue
        set net [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
        if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
            dict set nets $net $slew
        }
    }
    return $nets
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc centroid {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

set buffer_master [[ord::get_db] findMaster $::env(ECO_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
    error "eco: no master $::env(ECO_CLOCK_BUFFER)"
}
set ::eco_buffers 0
proc clock_buffer {block master x y source loads} {
    set name eco_clkbuf_$::eco_buffers
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block eco_clknet_$::eco_buffers]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    incr ::eco_buffers
}

# ECO_CLOCK_SLEW 0 leaves the clock nets as they are
if {$::env(ECO_CLOCK_SLEW) > 0} {
    set slow_nets [slow_clock_nets $::env(ECO_CLOCK_SLEW)]
} else {
    set slow_nets [dict create]
}

# A copy of a leaf's driver, its inputs on the driver's nets, drives the
# given loads from their centroid: the loads keep their clock's depth.
set ::eco_clones 0
proc clone_driver {block driver loads} {
    set inst  [$driver getInst]
    set name  eco_clkclone_$::eco_clones
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    lassign [centroid $loads] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
        [$clone findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set out [odb::dbNet_create $block eco_clknet_clone_$::eco_clones]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$clone findITerm [[$driver getMTerm] getName]] connect $out
    incr ::eco_clones
}
set split 0
set sized 0
set repeated 0
dict for {name worst} $slow_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: clock net $name is not in the database"
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
        utl::warn FLW 971 "eco: clock net $name has no driving cell; left as it is."
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] >= 4} {
        # Halves along the sinks' longer spread
        set xs {}
        set ys {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set keyed {}
        foreach iterm $loads {
            lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
        }
        set keyed [lsort -integer -index 0 $keyed]
        set half  [expr {[llength $keyed] / 2}]
        # The half farther from the driver goes to its copy
        set near  [lrange $keyed 0 [expr {$half - 1}]]
        set far   [lrange $keyed $half end]
        set place [lindex [[$driver getInst] getLocation] $axis]
        if {abs([lindex $near 0 0] - $place) > abs([lindex $far end 0] - $place)} {
            set far $near
        }
        set iterms {}
        foreach pair $far {
            lappend iterms [lindex $pair 1]
        }
        clone_driver $block $driver $iterms
        incr split
        set action "half moved to a copy of its driver"
    } else {
        set inst  [$driver getInst]
        set drive [[$inst getMaster] getName]
        if {[regexp {^BUFx(\d+)} $drive -> strength] && [regexp {^BUFx(\d+)} $::env(ECO_CLOCK_BUFFER) -> target]
            && $strength < $target} {
            $inst swapMaster $buffer_master
            incr sized
            set action "driver $drive sized up"
        } else {
            lassign [centroid $loads] lx ly
            lassign [[$driver getInst] getLocation] dx dy
            clock_buffer $block $buffer_master [expr {($lx + $dx) / 2}] [expr {($ly + $dy) / 2}] $net $loads
            incr repeated
            set action "buffered half way"
        }
    }
    utl::info FLW 972 [format "%s: %d sinks, slowest at %.1f ps; %s." $name [llength $loads] $worst $action]
}
global_connect
utl::info FLW 973 "[dict size $slow_nets] clock nets over $::env(ECO_CLOCK_SLEW) ps at SS: $split split,\
    $sized drivers sized up, $repeated buffered; $::eco_clones driver copies and $::eco_buffers buffers added."
eco_figures "clock nets"

# ----------------------------------------------------------------------------
# 2. Slew and load, setup, hold
# ----------------------------------------------------------------------------
repair_design
eco_figures "repair_design"
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning \
    -max_iterations $::env(ECO_SETUP_ITERATIONS)
eco_figures "repair_timing -setup"
# A level whose output ports' hold misses are left to the budgets of the
# blocks that drive them (ECO_HOLD_OUTPUTS = 0) repairs hold at its
# registers and blocks only
if {!$::env(ECO_HOLD_OUTPUTS)} {
    set_false_path -hold -to [all_outputs]
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_gate_cloning \
    -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT)
if {!$::env(ECO_HOLD_OUTPUTS)} {
    unset_path_exceptions -hold -to [all_outputs]
}
eco_figures "repair_timing -hold"
if {$::env(ECO_CLOCK_SLEW) > 0} {
    set left [dict size [slow_clock_nets $::env(ECO_CLOCK_SLEW)]]
    utl::info FLW 976 "$left clock nets over $::env(ECO_CLOCK_SLEW) ps at SS after the repairs."
}

# ----------------------------------------------------------------------------
# 3. Legalization
# ----------------------------------------------------------------------------
# The fences served global placement. Legalization keeps every member of
# a fence inside it and every other cell out, and with the hold buffers of
# the tile's engine registers it found no place for resized engine
# registers (DPL-0017, trials of run r30, with the new buffers joined to
# their loads' fences or not). The fences are dropped here, so that new
# buffers stand next to their loads; cells of the routed database that
# kept their place are routed as they were.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    utl::info FLW 979 "fence [$region getName] dropped for legalization."
    odb::dbRegion_destroy $region
}
write_db $results/5_eco_edit.odb
# Registers, clock gates and the clock tree's buffers that kept their
# master stay where they are, so that the clock's arrivals and the scan
# chains' wires keep theirs. Other cells may move to make room: holding
# every unchanged cell left the tile's repair buffers none after its global
# route (DPL-0017, global_route_done.tcl of the tile).
proc clock_cell {inst} {
    if {[regexp {^(SDF|DFF|ASYNC|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED" && [clock_cell $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
utl::info FLW 978 "[llength $locked] unchanged registers, clock gates and clock buffers held in place."
detailed_placement -max_displacement $::env(ECO_PLACE_REACH)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
eco_figures "legalized"

# ----------------------------------------------------------------------------
# 4. Route again
# ----------------------------------------------------------------------------
# A cell keeps its footprint where only its threshold voltage changed
proc footprint {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
    return $base
}

proc signal_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    return $names
}

proc destroy_wires {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        if {[footprint $master] eq [footprint [lindex $now 0]] && $x == [lindex $now 1] && $y == [lindex $now 2]} {
            continue
        }
    }
    incr changed
}

set signal {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend signal [$net getName]
    }
}
destroy_wires $signal
utl::info FLW 974 "$changed new, moved or resized cells; wires of [llength $signal] signal nets destroyed."

# The global router's layers and adjustments are the level's
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# A level whose global route saw its blocks through routing views
# (ECO_ROUTING_VIEWS: master, LEF and Liberty triples) gets the same views
# here: the blocks stand on a copy of each view's macro during the global
# route, and on their own masters again before the detailed route, which
# sees their whole obstruction. With their own obstruction the tile's
# global router would take about half of M7 over the partitions
# (partition_obstruction.tcl). Each copy gets a copy of the block's
# Liberty view too, since the timer compares the two masters' arcs at each
# swap and stops on a master that has none.
proc renamed_copy {file pattern replacement target} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all -line $pattern $text $replacement text
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}

# A Liberty copy: its library and its one cell renamed
proc renamed_liberty {file master copy target} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set count [regsub -line {^library\s*\(\s*\S+\s*\)} $text "library ($copy)" text]
    incr count [regsub -all -line "cell\\s*\\(\\s*\"$master\"\\s*\\)" $text "cell (\"$copy\")" text]
    if {$count != 2} {
        error "eco: $file does not hold one library with one cell $master"
    }
    set channel [open $target w]
    puts -nonewline $channel $text
    close $channel
}

set view_swaps {}
if {[env_var_exists_and_non_empty ECO_ROUTING_VIEWS]} {
    foreach {master lef lib} $::env(ECO_ROUTING_VIEWS) {
        set copy ${master}_eco_view
        renamed_liberty $lib $master $copy $results/$copy.lib
        foreach corner $::env(CORNERS) {
            read_liberty -corner $corner $results/$copy.lib
        }
        renamed_copy $lef "^(MACRO|END)\\s+$master\\s*$" "\\1 $copy" $results/$copy.lef
        read_lef -library $results/$copy.lef
        set view [[ord::get_db] findMaster $copy]
        if {$view eq "NULL"} {
            error "eco: no macro $copy in $results/$copy.lef"
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master} {
                $inst swapMaster $view
                lappend view_swaps $inst [[ord::get_db] findMaster $master]
            }
        }
    }
}
set grt_args {}
append_env_var grt_args dbProcessNode -db_process_node 1
append_env_var grt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var grt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$grt_args
global_route -congestion_report_file $reports/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
foreach {inst master} $view_swaps {
    $inst swapMaster $master
}
utl::info FLW 981 "[expr {[llength $view_swaps] / 2}] blocks stood on their routing views during the global route."

# The detailed router's settings are the routing stage's
if {[env_var_exists_and_non_empty PRE_DETAIL_ROUTE_TCL]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}

# The detailed router takes its layers from the range that
# PRE_DETAIL_ROUTE_TCL sets (its own -top_routing_layer stops with
# DRT-0509 as deprecated). In the first routed round of run r30 it still
# left 74 nets with wires on M8, off their guides (none above M7), at the
# congested spots; the routing stage's own session left none. Hence the
# blockage below.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

# A routing blockage over the die on the layer above the level's range
# keeps the detailed router off it; it is taken out before the database
# is written. The tile's pins on that layer (M8) are its supply pins only.
set above_blockage ""
set top_layer [[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)]
set above [[ord::get_db_tech] findRoutingLayer [expr {[$top_layer getRoutingLevel] + 1}]]
if {$above ne "NULL"} {
    set die [$block getDieArea]
    set above_blockage [odb::dbObstruction_create $block $above \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    utl::info FLW 982 "routing blockage on [$above getName] over the die for the detailed route."
}

set seen [dict create]
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {detailed_route -output_drc $reports/5_eco_drc.rpt {*}$route_args \
        -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1} message]
    if {!$failed} {
        break
    }
    set channel [open $::env(ECO_LOG)]
    set text [read $channel]
    close $channel
    set more {}
    foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
        if {[dict exists $seen $pin]} continue
        dict set seen $pin 1
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst ne "NULL"} {
            lappend more {*}[signal_nets $inst]
        }
    }
    if {[llength $more] == 0 || $attempt >= $::env(ECO_ROUTE_ATTEMPTS)} {
        error "eco: detailed route stopped at attempt $attempt: $message"
    }
    utl::info FLW 975 "attempt $attempt stopped on a pin without access; its cell's\
        [llength [lsort -unique $more]] nets are routed again."
    global_route -start_incremental
    destroy_wires [lsort -unique $more]
    global_route -end_incremental
}

if {$above_blockage ne ""} {
    odb::dbObstruction_destroy $above_blockage
}
filler_placement $fillers
global_connect
check_placement
write_db $results/6_1_fill.odb
file copy -force $results/5_route.sdc $results/6_1_fill.sdc
utl::info FLW 977 "eco: 6_1_fill.odb written."
