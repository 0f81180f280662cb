# ============================================================================
# global_route_done.tcl : supply hookup and figures after global routing
# ============================================================================

# Repair buffers get their supply pins
global_connect

source $::env(PROJECT)/flow/common/stage_report.tcl
report_stage_figures 5_1_grt
