# ============================================================================
# clock.mk : clock tree and repair settings of the partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(PROJECT)/flow/common/clock_tree.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The tree step repairs nothing itself. Its hook reads the SDC again once
# the tree is built, so that the port budgets count from the registers'
# mean clock arrival, and then repairs setup and hold at both corners.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT)/flow/common/clock_tree_done.tcl
export LEVEL_SDC              = $(PROJECT)/constraints/$(DESIGN_NAME).sdc
export HOLD_SLACK_MARGIN      = 15
