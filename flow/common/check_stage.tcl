# ============================================================================
# check_stage.tcl : hold a stage's database to the flow's rules
# ============================================================================
# Environment: ODB, SDC, STAGE (floorplan, global, place and later) and optionally
# BLOCK_LIBS, Liberty views of hardened partitions. Fails on an SDC name
# that matches nothing, a timing setup problem (unconstrained endpoint,
# unclocked register, loop), an illegal macro or cell, and a supply pin or
# grid that is not connected.

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "CHECK FAIL: $message"
}

set libs [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*]
lappend libs {*}[glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/{fakeregfile_64x64,fakeram7_256x32}.lib]
if {[info exists ::env(BLOCK_LIBS)]} {
    lappend libs {*}$::env(BLOCK_LIBS)
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 5} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$loose > 0} {
    fail "$loose supply pins are not connected"
}
# Cells sit on the rails once legalized
if {$::env(STAGE) ni {floorplan global}} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            fail "supply grid of $net: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
    lappend placed $inst
}

# ----------------------------------------------------------------------------
# Cells and constraints
# ----------------------------------------------------------------------------
if {$::env(STAGE) ne "floorplan"} {
    if {$::env(STAGE) ne "global" && [catch {check_placement -verbose} message]} {
        fail "cell placement: $message"
    }

    utl::teeStringBegin
    read_sdc $::env(SDC)
    set sdc_log [utl::teeStringEnd]
    foreach line [split $sdc_log "\n"] {
        if {[regexp {WARNING|ERROR} $line]} {
            fail "SDC: $line"
        }
    }

    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
        -no_input_delay -loops -generated_clocks
    set setup_log [string trim [utl::teeStringEnd]]
    if {$setup_log ne ""} {
        fail "check_setup found problems"
    }
}

if {[llength $failures] > 0} {
    puts "CHECK FAIL: $::env(STAGE) of [$block getName], [llength $failures] problems"
    exit 1
}
puts "CHECK PASS: $::env(STAGE) of [$block getName]"
