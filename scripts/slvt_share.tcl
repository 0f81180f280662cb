# ============================================================================
# slvt_share.tcl : SLVT share of a level's standard cells
# ============================================================================

set level $::env(LEVEL)
set limit $::env(LIMIT)

if {[info exists ::env(ODB)]} {
    if {![file exists $::env(ODB)]} {
        puts "slvt_share $level: FAIL (database $::env(ODB) is missing)"
        exit 1
    }
    read_db $::env(ODB)
} else {
    foreach file [concat $::env(LEFS) [list $::env(DEF)]] {
        if {![file exists $file]} {
            puts "slvt_share $level: FAIL ($file is missing)"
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
    puts "slvt_share $level: FAIL (no design was read)"
    exit 1
}

# ----------------------------------------------------------------------------
# Cell counts by flavor
# ----------------------------------------------------------------------------
# Taps, fill and decap have no function and count in no flavor. Every other
# cell must carry a flavor suffix of the kit, to avoid a silent miscount.
set counted 0
set slvt    0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> flavor]} {
        lappend unknown $name
        continue
    }
    incr counted
    if {$flavor eq "SL"} {
        incr slvt
    }
}
if {[llength $unknown] > 0} {
    puts "slvt_share $level: FAIL (cells of no known flavor: [lrange [lsort -unique $unknown] 0 4])"
    exit 1
}
if {$counted == 0} {
    puts "slvt_share $level: FAIL (no standard cells in $::env(ODB))"
    exit 1
}

# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
set share [expr {100.0 * $slvt / $counted}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt_share %s: %s (%d of %d standard cells SLVT, %.1f%%, at most %s%%)" \
    $level $verdict $slvt $counted $share $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
