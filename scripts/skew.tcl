# ============================================================================
# skew.tcl : clock arrival at every register of one clock, flat
# ============================================================================
source [file dirname [info script]]/flat_timing_load.tcl

# ----------------------------------------------------------------------------
# Late arrival of the rising edge at each register's clock pin
# ----------------------------------------------------------------------------
# Arrivals exist once the timing has been updated
sta::worst_slack -max
set clock_name $::env(CLOCK)

# Kit flops are judged; SRAM clock pins are reported beside them
proc widen {range arrival name} {
    lassign $range count earliest earliest_name latest latest_name
    if {$count == 0 || $arrival < $earliest} {
        set earliest $arrival
        set earliest_name $name
    }
    if {$count == 0 || $arrival > $latest} {
        set latest $arrival
        set latest_name $name
    }
    return [list [expr {$count + 1}] $earliest $earliest_name $latest $latest_name]
}

set registers {0 0 - 0 -}
set macros    {0 0 - 0 -}
set missing   0
foreach pin [all_registers -clock $clock_name -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} {
        incr missing
        continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    set name [get_full_name $pin]
    if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set registers [widen $registers $arrival $name]
    } else {
        set macros [widen $macros $arrival $name]
    }
}
if {[lindex $registers 0] == 0} {
    error "no register clocked by $clock_name has an arrival ($missing without)"
}
puts [format "RESULT skew registers %d unreached %d earliest %.2f %s latest %.2f %s" \
    [lindex $registers 0] $missing {*}[lrange $registers 1 end]]
puts [format "RESULT macros %d earliest %.2f %s latest %.2f %s" {*}$macros]
puts "RESULT done"
