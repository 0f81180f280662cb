# ============================================================================
# final.mk : fill, stream and final report settings of the partitions
# ============================================================================

# The register file macros have no layout of their own
export GDS_ALLOW_EMPTY       = fake.*
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/common/final_report.tcl
