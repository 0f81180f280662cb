# ============================================================================
# handoff.tcl : netlist and resolved SDC of one mode
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set level    $::env(LEVEL)
set mode     $::env(SIGNOFF_MODE)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# All three corners are loaded, so that each port delay counts from the
# register nearest the mean clock arrival at every corner
define_corners slow typical fast
foreach {corner pattern} {slow SS typical TT fast FF} {
    # The kit also holds a later release of the RVT simple cells at FF,
    # which the platform does not use. It is left out, so that FF has one
    # view of each cell.
    set libs [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${pattern}_nldm_*.lib*]
    foreach lib [lsearch -all -inline -not $libs *_250407.*] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
    if {[info exists ::env(BLOCK_VIEWS)]} {
        foreach view $::env(BLOCK_VIEWS) {
            read_liberty -corner $corner ${view}_$corner.lib
        }
    }
}

# The platform has one set of extraction rules, so every corner reads the
# final stage's SPEF
read_db $::env(DATABASE)/final.odb
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(DATABASE)/final.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Written back as plain SDC, with the mode fixed and each port delay's
# reference register named, so that it reads without the project's
# environment or its Tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/$level.sdc
write_sdc -no_timestamp $::env(OUT)/${level}_$mode.sdc

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Cells without a Liberty view (taps, fill) are left out, as in the flow's
# own final netlist
if {$mode eq "func"} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[get_lib_cells -quiet */[$master getName]] eq ""} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::env(OUT)/$level.v
}
