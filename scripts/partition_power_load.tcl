# ============================================================================
# partition_power_load.tcl : partition database, parasitics and activity
# ============================================================================

foreach name {ODB SPEF SAIF SCOPE SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach name {ODB SPEF SAIF} {
    if {![file exists $::env($name)]} {
        error "[string tolower $name] $::env($name) is missing"
    }
}

# ----------------------------------------------------------------------------
# Typical libraries
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------
read_db $::env(ODB)
set block [ord::get_db_block]

# Every instance that is more than a spacer or tap needs its Liberty cell,
# since report_power counts an instance without one as zero.
set unmapped {}
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    if {[get_lib_cells -quiet */[$master getName]] eq ""} {
        dict incr unmapped [$master getName]
    }
}
if {[dict size $unmapped] > 0} {
    error "no Liberty cell for [dict size $unmapped] masters: [dict keys $unmapped]"
}

read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Func constraints, as sign-off reads them
# ----------------------------------------------------------------------------
set ::env(SIGNOFF_MODE)   func
set ::env(SIGNOFF_CORNER) typical
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
    if {![file exists $sdc]} {
        error "constraints $sdc are missing"
    }
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Workload activity
# ----------------------------------------------------------------------------
read_saif -scope $::env(SCOPE) $::env(SAIF)
