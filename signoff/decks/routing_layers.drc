# ============================================================================
# routing_layers.drc : wire rules over the whole die
# ============================================================================
# The kit's deck runs on a sample of windows of a large die, reads no pin
# shape, and its M2 and M3 side-to-side rule leaves out every polygon with
# an edge of 36 nm or less, which takes in most wire ends. These rules run
# on every wire and pin shape of the die. Tip spacings above 18 nm (M2.S.2
# to M2.S.5 and M3.S.2 to M3.S.5) are not measured here.
source($input, $top_cell)
report("routing_layers", $report)
deep

# Wires (datatype 0) and pin shapes (datatype 251) are both metal.
m2 = input(20, 0) + input(20, 251)
m3 = input(30, 0) + input(30, 251)
m4 = input(40, 0) + input(40, 251)
m5 = input(50, 0) + input(50, 251)
m6 = input(60, 0) + input(60, 251)
m7 = input(70, 0) + input(70, 251)

# ----------------------------------------------------------------------------
# Spacing on M2 and M3
# ----------------------------------------------------------------------------
m2.space(18.nm, projection).output("M2.S.1", "M2.S.1 : two M2 edges closer than 18 nm, edges of any length")
m3.space(18.nm, projection).output("M3.S.1", "M3.S.1 : two M3 edges closer than 18 nm, edges of any length")

m2.space(20.nm, euclidian, projecting < 1.dbu).output("M2.S.6", "M2.S.6 : two M2 corners closer than 20 nm")
m3.space(20.nm, euclidian, projecting < 1.dbu).output("M3.S.6", "M3.S.6 : two M3 corners closer than 20 nm")

# ----------------------------------------------------------------------------
# Straight wires on M4 to M7
# ----------------------------------------------------------------------------
# An inner corner of the merged layer is a bend, and an edge off both axes
# is a bend by any other name.
[[m4, "M4"], [m5, "M5"], [m6, "M6"], [m7, "M7"]].each do |layer, name|
  bends = layer.corners(90.0).sized(1.nm) + layer.non_rectilinear
  bends.output("#{name}.AUX.3", "#{name}.AUX.3 : #{name} may not bend")
end
