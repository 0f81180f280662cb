# ============================================================================
# flat_timing_load.tcl : flat tile netlist, parasitics and mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries of the session's corner
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
set kit_corner [dict get {slow SS fast FF typical TT} $::env(CORNER)]
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
}

# Both SRAM macros have a typical view only, derated by the SDC
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Netlists of every level, linked at the top
# ----------------------------------------------------------------------------
foreach netlist $::env(NETLISTS) {
    if {![file exists $netlist]} {
        error "netlist $netlist is missing"
    }
    read_verilog $netlist
}
link_design $::env(TOP)

# ----------------------------------------------------------------------------
# Parasitics: the top's own, then each partition copy's under its instance
# ----------------------------------------------------------------------------
foreach spef_file $::env(TOP_SPEF) {
    if {![file exists $spef_file]} {
        error "parasitics $spef_file are missing"
    }
    read_spef $spef_file
}
set copies 0
foreach {module spef_file} $::env(BLOCK_SPEFS) {
    if {![file exists $spef_file]} {
        error "parasitics $spef_file are missing"
    }
    foreach instance [get_cells *] {
        if {[get_property $instance ref_name] eq $module} {
            read_spef -path [get_full_name $instance] $spef_file
            incr copies
        }
    }
}
puts "LOADED partition copies with parasitics: $copies"

# ----------------------------------------------------------------------------
# Mode constraints, as sign-off reads them after the tree
# ----------------------------------------------------------------------------
set ::env(SIGNOFF_MODE)   $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
foreach {name value} $::env(MODE_VARS) {
    set ::env($name) $value
    set ::$name $value
}
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    if {![file exists $sdc]} {
        error "constraints $sdc are missing"
    }
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
