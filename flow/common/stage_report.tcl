# ============================================================================
# stage_report.tcl : slack, clock and cell figures of a stage
# ============================================================================

source /opt/signoff/sdc.tcl

# One line a figure, in the log and in REPORTS_DIR/STAGE_figures.rpt
proc report_stage_figures {stage} {
    set lines {}
    set block [ord::get_db_block]

    # Slack in ps at each corner
    foreach corner {slow fast} {
        lappend lines [format "%-8s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }

    # Clock arrival at the registers, macros and clock gates left out
    lassign [::clock_arrival::measure fabric_clk] name pins means
    foreach corner {slow fast} {
        set times {}
        dict for {pin corners} $pins {
            if {[dict exists $corners $corner]} {
                lappend times [expr {[dict get $corners $corner] * 1e12}]
            }
        }
        if {[llength $times] == 0} continue
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        lappend lines [format "%-8s clock mean %6.1f  min %6.1f  max %6.1f  spread %6.1f ps over %d registers" \
            $corner [expr {[dict get $means $corner] * 1e12}] $low $high [expr {$high - $low}] [llength $times]]
    }

    # Cells, fill, taps and decaps aside
    set count 0
    set fast_vt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr count
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL [$master getName]]} {
            incr fast_vt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1e6}]
    lappend lines [format "cells %d  area %.0f um2  SLVT %.1f%%  utilization %.1f%% (cells and macros over %.0f um2)" \
        $count $cell_area [expr {100.0 * $fast_vt / $count}] \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $core_area]

    set out [open $::env(REPORTS_DIR)/${stage}_figures.rpt w]
    foreach line $lines {
        puts "FIGURES $stage: $line"
        puts $out $line
    }
    close $out
}
