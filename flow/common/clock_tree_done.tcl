# ============================================================================
# clock_tree_done.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

# ----------------------------------------------------------------------------
# SRAMs and small clock gates onto the register tree
# ----------------------------------------------------------------------------
# A clock gate joins the leaf net of the nearest register of its old clock
# net, so that it is clocked with the registers that launch its enable. Each
# SRAM gets a clock buffer of its own, fed from the tree two levels above
# that register: a leaf net would carry its 25 fF pins over a long wire, and
# the port's crossbar budget (300 ps, 264 of them inside the macro) needs
# the read clock at or a little ahead of the registers' mean arrival.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc nearest_register {names x y} {
    set block [ord::get_db_block]
    set nearest ""
    set distance ""
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance eq "" || $d < $distance} {
            set distance $d
            set nearest [$block findInst $name]
        }
    }
    return $nearest
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set sram_pins {}
foreach entry $::late_sinks {
    lassign $entry kind inst_name pin_name registers
    if {$kind eq "sram"} {
        dict lappend sram_pins $inst_name $pin_name
        dict set sram_registers $inst_name $registers
        continue
    }
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    set box [$pin getBBox]
    set register [nearest_register $registers [expr {([$box xMin] + [$box xMax]) / 2}] \
                      [expr {([$box yMin] + [$box yMax]) / 2}]]
    $pin connect [[$register findITerm CLK] getNet]
}

set index 0
dict for {inst_name pin_names} $sram_pins {
    set macro [$block findInst $inst_name]
    set box   [[$macro findITerm [lindex $pin_names 0]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set register [nearest_register [dict get $sram_registers $inst_name] $x $y]

    set source [[$register findITerm CLK] getNet]
    for {set level 0} {$level < 2} {incr level} {
        set driver [driver_of $source]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set source [[$driver findITerm A] getNet]
    }

    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    set net    [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
        [$macro findITerm $pin_name] connect $net
    }

    # Halfway along the wire from the feeding buffer, which halves its
    # delay; legalized below
    set driver [driver_of $source]
    lassign [list $x $y] source_x source_y
    if {$driver ne ""} {
        lassign [$driver getLocation] source_x source_y
    }
    $buffer setLocation [expr {($x + $source_x) / 2}] [expr {($y + $source_y) / 2}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 941 "$inst_name: [join $pin_names ,] on clkbuf_sram_$index, fed from [$source getName]."
    incr index
}
global_connect

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The SDC takes its port delays from the registers' mean clock arrival once
# the tree is built. SDC_FILE is no longer set at this stage.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair buffers get their supply pins
global_connect

source $::env(PROJECT)/flow/common/stage_report.tcl
report_stage_figures 4_cts
