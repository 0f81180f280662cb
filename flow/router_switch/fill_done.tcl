# ============================================================================
# fill_done.tcl : switch repair on the routed database
# ============================================================================
# Run r36 ended at -31.7 ps of setup at SS in the allocation loop and at
# -10.8 ps at output 0's crossbar outputs, with hold at +5.1 ps at FF and
# four routing markers, the same at the flow's extraction as at sign-off.
set ::env(REPAIR_SETUP_MARGIN)     10
set ::env(REPAIR_HOLD_MARGIN)      5
set ::env(REPAIR_ROUNDS)           10
set ::env(REPAIR_ROUTE_ITERATIONS) 20
set ::env(REPAIR_ROUTE_ATTEMPTS)   6
source $::env(PROJECT)/flow/common/route_repair.tcl

# A driver over 95% of the slew limit whose SLVT twin alone does not bring
# it under, and whose larger drives find no filler room, is put back to its
# own flavour by the common repair. In run r47 that left a BUFx10 on 95
# loads (x 97.9 to 121.3 um, y 9.2 to 27.8 um), and sign-off read 0.3244
# ns at SS on 15 of its loads against 0.32. Such drivers keep their twin
# here, unless hold falls short of the margin; the twin has the same
# footprint, so nothing is routed again.
set_max_transition [expr {0.95 * 320}] [current_design]
set twins [dict create]
foreach inst [slew_drivers] {
    if {[fixed_cell $inst]} continue
    set twin [slvt_twin [$inst getMaster]]
    if {$twin eq ""} continue
    dict set twins [$inst getName] [$inst getMaster]
    $inst swapMaster $twin
}
lassign [undo_for_hold $twins $hold_margin] twins twins_undone
set over [llength [slew_drivers]]
set_max_transition 320 [current_design]
utl::info FLW 989 "[dict size $twins] drivers over 95% of the slew limit kept their SLVT twin, $twins_undone put back for hold; $over still over 95% of it, [llength [slew_drivers]] over the limit."
if {[dict size $twins] > 0} {
    orfs_write_db $results/6_1_fill.odb
}
