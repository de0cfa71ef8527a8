# ============================================================================
# final_pre.tcl : M8 and M9 resistance for the drop analysis
# ============================================================================

# ----------------------------------------------------------------------------
# Upper metal
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, and the grid's top straps and
# supply pins are there, so the flow's drop analysis would stop (PSM-0021).
# The values are those of the platform's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
