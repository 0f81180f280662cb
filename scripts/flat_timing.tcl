# ============================================================================
# flat_timing.tcl : flat setup and hold of the tile in one session
# ============================================================================
source [file dirname [info script]]/flat_timing_load.tcl

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
foreach {check side} {setup max hold min} {
    set worst      [sta::worst_slack -$side]
    set total      [sta::total_negative_slack -$side]
    set violations [sta::endpoint_violation_count $side]
    puts [format "RESULT %s wns %.2f tns %.2f violations %d" $check $worst $total $violations]
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
puts "RESULT done"
