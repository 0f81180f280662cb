# ============================================================================
# clock_tree.tcl : clock wire model, SRAM clocks and clock gates before the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6. With the M5 figure the tree builder sizes for the real wires.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Sinks that join the register tree later
# ----------------------------------------------------------------------------
# The tree builder gives macros and clock gates a tree of their own and
# clocks them early. An SRAM on it costs hold buffers on every input. A
# clock gate is clocked early by its own delay and that of the tree below
# it, and its enable path loses as much (140 ps in the port at first). So
# the SRAMs and the gates of small banks are taken off the clock net here,
# and joined to the register tree once it is built. A small gate is made
# the strongest ICG, which drives its registers without a tree. The tree
# builder is given only the clock port's net and the nets of larger banks.
set block       [ord::get_db_block]
set small_bank  24
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set tree_nets   {}
set ::late_sinks {}

proc registers_on {net} {
    set names {}
    foreach sink [$net getITerms] {
        if {[[$sink getMTerm] getName] eq "CLK" && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
            lappend names [[$sink getInst] getName]
        }
    }
    return $names
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend tree_nets [$net getName]
    }
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind sram
        set pins {clk wclk rclk}
    } elseif {[string match ICG* $master]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {[llength [$gated getITerms]] - 1 > $small_bank} {
            lappend tree_nets [$gated getName]
            continue
        }
        $inst swapMaster $gate_master
        set kind gate
        set pins {CLK}
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set registers [registers_on $net]
        if {[llength $registers] == 0} continue
        lappend ::late_sinks [list $kind [$inst getName] [[$iterm getMTerm] getName] $registers]
        $iterm disconnect
    }
}
utl::info FLW 940 "[llength $::late_sinks] SRAM and clock gate pins wait for the register tree;\
    trees on [join $tree_nets {, }]."

# The stock arguments, with the nets that get a tree. The tree builder
# splits the net list at spaces, so it goes as a plain string.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
