# ============================================================================
# partition_ir.tcl : static drop of a partition's grid at workload power
# ============================================================================
source [file dirname [info script]]/partition_power_load.tcl

foreach name {SUPPLY_V MACRO_MW WORK} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}

# ----------------------------------------------------------------------------
# Macro power with the configuration's own figure
# ----------------------------------------------------------------------------
set scene [sta::cmd_scene]
puts "DESIGN [lindex [sta::design_power $scene] 3]"
foreach instance [get_cells -filter "ref_name =~ fake*"] {
    set master [get_property $instance ref_name]
    if {![dict exists $::env(MACRO_MW) $master]} {
        error "no macro_mw for $master"
    }
    set liberty_w [lindex [sta::instance_power $instance $scene] 3]
    set total_w [expr {$liberty_w + [dict get $::env(MACRO_MW) $master] * 1e-3}]
    set_pdnsim_inst_power -inst [[sta::sta_to_db_inst $instance] getName] -power $total_w
    puts "MACRO [get_full_name $instance] $master $liberty_w $total_w"
}

# ----------------------------------------------------------------------------
# Drop on each supply net, fed at the partition's own pins
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set pins 0
    foreach bterm [$net getBTerms] {
        incr pins [llength [$bterm getBPins]]
    }
    puts "SUPPLY $name $type $pins"
    set volts [expr {$type eq "POWER" ? $::env(SUPPLY_V) : 0.0}]
    set_pdnsim_net_voltage -net $name -voltage $volts
    analyze_power_grid -net $name -source_type FULL -voltage_file $::env(WORK)/$name.voltage.csv \
        -error_file $::env(WORK)/$name.errors.txt
}
puts "RESULT done"
