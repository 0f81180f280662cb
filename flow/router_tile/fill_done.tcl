# ============================================================================
# fill_done.tcl : tile repair on the routed database
# ============================================================================
# Run r44's routed tile read -599.4 ps of setup at SS, with inverters and
# gates on long channel wires beside the switch's east edge at up to 1.29 ns
# of slew. This repair on its routing database, in a copy, took setup to
# -181.7 ps by threshold swaps alone (372 cells to SLVT) and left 94 drivers
# over the slew limit. It also sized one cell, and the detailed route of
# its two nets took 25 minutes an iteration over the whole tile's markers
# and stopped on a pin without access (DRT-1231), so the tile keeps every
# footprint and routes nothing again.
set ::env(REPAIR_SETUP_MARGIN)     10
set ::env(REPAIR_HOLD_MARGIN)      5
set ::env(REPAIR_ROUNDS)           10
set ::env(REPAIR_SIZE)             0
set ::env(REPAIR_ROUTE_ITERATIONS) 20
set ::env(REPAIR_ROUTE_ATTEMPTS)   6
source $::env(PROJECT)/flow/common/route_repair.tcl
