# ============================================================================
# final_report.tcl : M8 and M9 resistance for the final drop analysis
# ============================================================================

# The platform gives the grid's top layers no resistance, which stops the
# drop analysis (PSM-0021). The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
