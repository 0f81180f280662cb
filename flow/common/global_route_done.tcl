# ============================================================================
# global_route_done.tcl : supply hookup and figures after global routing
# ============================================================================

# Repair buffers get their supply pins
global_connect

# ----------------------------------------------------------------------------
# Scan inputs short of hold
# ----------------------------------------------------------------------------
# Repair leaves a scan input short of hold where its register's output also
# starts a path within the setup margin (run r36: ten SI pins, -18.8 ps at
# FF, behind the crossbar's output registers). A delay cell at the SI pin
# alone delays the shift path only.
proc scan_hold_misses {margin} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
        lappend ends [get_property $path endpoint]
    }

    # Setup slack is read once the paths are no longer needed, since a
    # query can free them
    set pins {}
    foreach pin [lsort -unique $ends] {
        if {[get_property $pin lib_pin_name] ne "SI"} continue
        if {[get_property $pin slack_max] < 200} continue
        lappend pins $pin
    }
    return $pins
}

# The kit's delay cells serve here. A level that leaves them barred keeps
# the stock repair alone: the port's scan inputs hold by 14.7 ps at FF.
set delay_cells_free [expr {[lsearch -exact $::env(DONT_USE_CELLS) {*xp*_ASAP7*}] < 0}]
if {$delay_cells_free} {
    set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 0.0}]
    set delay_cell  [lindex [get_lib_cells */HB4xp67_ASAP7_75t_R] 0]
    estimate_parasitics -global_routing
    set misses [scan_hold_misses $hold_margin]

    # Cells go in through the database, with the timer's parasitics left
    # alone until the incremental route has wired them
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster [get_name $delay_cell]]
    global_route -start_incremental
    set index 0
    foreach pin $misses {
        set load  [sta::sta_to_db_pin $pin]
        set delay [odb::dbInst_create $block $master scan_hold_$index]
        set net   [odb::dbNet_create $block scan_hold_net_$index]
        set source [$load getNet]
        $load disconnect
        [$delay findITerm A] connect $source
        [$delay findITerm Y] connect $net
        $load connect $net
        $delay setLocation {*}[[$load getInst] getLocation]
        $delay setPlacementStatus PLACED
        incr index
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    utl::info FLW 960 "$index [get_name $delay_cell] at scan inputs short of $hold_margin ps hold, [llength [scan_hold_misses 0.0]] still short of hold."
}

# Global route parasitics for timing one corner a session
estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef

source $::env(PROJECT)/flow/common/stage_report.tcl
report_stage_figures 5_1_grt
