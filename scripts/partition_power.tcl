# ============================================================================
# partition_power.tcl : workload power of a partition's final database
# ============================================================================
source [file dirname [info script]]/partition_power_load.tcl

report_activity_annotation

# ----------------------------------------------------------------------------
# Figures for the check
# ----------------------------------------------------------------------------
foreach clock [all_clocks] {
    puts "CLOCK [get_full_name $clock] [get_property $clock period]"
}

set scene [sta::cmd_scene]
set groups {total sequential combinational clock macro pad}
foreach group $groups {internal switching leakage total} [sta::design_power $scene] {
    puts "GROUP $group $internal $switching $leakage $total"
}

foreach instance [get_cells -filter "ref_name =~ fake*"] {
    lassign [sta::instance_power $instance $scene] internal switching leakage total
    puts "MACRO [get_full_name $instance] [get_property $instance ref_name] $total"
}

report_power
puts "RESULT done"
