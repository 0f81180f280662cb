# ============================================================================
# layout.mk : switch partition floorplan and placement settings
# ============================================================================

include $(PROJECT)/flow/common/layout.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PDN_TCL           = $(PROJECT)/flow/common/pdn_block.tcl
# The extra M5 pairs between side-by-side macros are cut to their strips
export POST_PDN_TCL      = $(PROJECT)/flow/router_switch/pdn_done.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_CHAINS       = fabric_clk 0 15

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY     = 0.55

# Repair works on estimated wires, and detailed routing then added up to
# half again to the slew of long nets and 35 to 60 ps to the longest paths
# (run r24). Slew is repaired to 70% of the limit and setup to 20 ps, as
# in the port.
export SLEW_MARGIN        = 30
export SETUP_SLACK_MARGIN = 20

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
include $(PROJECT)/flow/common/clock.mk
include $(PROJECT)/flow/common/route.mk
include $(PROJECT)/flow/common/final.mk
