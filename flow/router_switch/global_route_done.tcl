# ============================================================================
# global_route_done.tcl : switch output paths sized after global routing
# ============================================================================
# Run r39: the stage's repair brought the worst output path to +0.2 ps at
# SS and stopped there, and detailed routing took about 11 ps more from its
# neighbours: sign-off read -10.8 ps at 11 pn_tx_flit outputs, where output
# 0's crossbar registers drive 24 um of wire to the output buffers through
# an INVx1 (7.8 fF, 88 ps of slew). The routed database had no room beside
# those inverters. Here, while cells can still move, each cell on an output
# path within OUTPUT_SETUP_MARGIN ps of setup takes the larger drive that
# gains the most on that output, where the level's worst setup does not
# fall. Changes that leave a path short of 5 ps of hold are put back: the
# flow's 15 ps put back the cells of most output paths here (136 of 201 on
# run r39's database), whose hold budget is 30 ps past the mean and whose
# short wires change little in detailed routing. The partitions' common hook
# follows.
set ::repair_db    [ord::get_db]
set ::repair_block [ord::get_db_block]
source $::env(PROJECT)/flow/common/sizing.tcl

set output_margin 25.0
set output_hold   5.0

proc output_setup {port} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -to $port] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Port buffers keep their drive. Their pins sit in the pin rows, where run
# r41's two routing markers fell after 628 cells were sized.
proc port_buffer {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
            return 1
        }
    }
    return 0
}

proc output_worst {} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 1 \
                      -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

estimate_parasitics -global_routing
set level_before  [expr {[sta::worst_slack_cmd max] * 1e12}]
set output_before [output_worst]

# Output ports and the cells on their paths, worst first
set work {}
foreach path [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $output_margin -sort_by_slack] {
    set port  [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst ne "NULL" && ![fixed_cell $inst] && ![port_buffer $inst]} {
            lappend cells $inst
        }
    }
    lappend work [list [get_full_name $port] $cells]
}

set sized [dict create]
foreach entry $work {
    lassign $entry name cells
    set port [get_ports $name]
    foreach inst $cells {
        if {[dict exists $sized [$inst getName]]} continue
        set old        [$inst getMaster]
        set best       $old
        set best_slack [output_setup $port]
        set level      [sta::worst_slack_cmd max]
        foreach candidate [larger_drives $old] {
            $inst swapMaster $candidate
            set slack [output_setup $port]
            if {$slack > $best_slack + 0.5 && [sta::worst_slack_cmd max] >= $level - 0.05e-12} {
                set best       $candidate
                set best_slack $slack
            }
        }
        $inst swapMaster $best
        if {$best ne $old} {
            dict set sized [$inst getName] $old
        }
    }
}
lassign [undo_for_hold $sized $output_hold] sized undone
utl::info FLW 984 [format "%d cells on %d output paths within %.0f ps sized up, %d put back for hold; outputs %.1f to %.1f ps, level %.1f to %.1f ps at global route, before placement." \
    [dict size $sized] [llength $work] $output_margin $undone $output_before [output_worst] \
    $level_before [expr {[sta::worst_slack_cmd max] * 1e12}]]

# Larger cells overlap their neighbours until placed again, and their nets
# are routed again on the moved pins
if {[dict size $sized] > 0} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
utl::info FLW 985 [format "Outputs %.1f ps, level %.1f ps at global route, after placement." \
    [output_worst] [expr {[sta::worst_slack_cmd max] * 1e12}]]

source $::env(PROJECT)/flow/common/global_route_done.tcl
