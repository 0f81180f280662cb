# ============================================================================
# utilization.tcl : partition utilization of a final database
# ============================================================================

set level  $::env(LEVEL)
set target $::env(TARGET)

# The band runs from 1 point below the target to 10 above. The outline is
# sized at the target for the scan netlist, so it can fall short only by
# its rounding to whole sites and rows. The clock tree, timing repair and
# hold buffers add cells afterwards, and beyond 10 points they have outgrown
# the outline that the target gives. The floorplan check holds placement to
# the same band.
set below  1.0
set above  10.0

if {[info exists ::env(ODB)]} {
    if {![file exists $::env(ODB)]} {
        puts "utilization $level: FAIL (database $::env(ODB) is missing)"
        exit 1
    }
    read_db $::env(ODB)
} else {
    foreach file [concat $::env(LEFS) [list $::env(DEF)]] {
        if {![file exists $file]} {
            puts "utilization $level: FAIL ($file is missing)"
            exit 1
        }
    }
    foreach lef $::env(LEFS) {
        read_lef $lef
    }
    read_def $::env(DEF)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "utilization $level: FAIL (no design was read)"
    exit 1
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Standard cells, taps and macros count; fill and decap do not
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]] ||
              [string match FILLER* [$master getName]]} {
        continue
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
if {$core_area <= 0 || $cells == 0} {
    puts "utilization $level: FAIL (no core or no cells in $::env(ODB))"
    exit 1
}

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low  [expr {$target - $below}]
set high [expr {$target + $above}]
puts [format "%s: cells %d (%.1f um2), macros %.1f um2, core %.1f um2" \
    $level $cells $cell_area $macro_area $core_area]
if {$utilization >= $low && $utilization <= $high} {
    puts [format "utilization %s: PASS (%.1f%%, target %s%%, band %.0f%% to %.0f%%)" \
        $level $utilization $target $low $high]
    exit 0
}
puts [format "utilization %s: FAIL (%.1f%%, target %s%%, band %.0f%% to %.0f%%)" \
    $level $utilization $target $low $high]
exit 1
