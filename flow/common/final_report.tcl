# ============================================================================
# final_report.tcl : figures of the final database at each corner
# ============================================================================

# The stock report reads the SPEF once. Each corner gets it here, which is
# how sign-off reads it.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(PROJECT)/flow/common/stage_report.tcl
report_stage_figures 6_final
