# ============================================================================
# final_pre.tcl    Resistance of the power-only layers
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021). The values are those of the extraction
# rules. No signal is routed there, so M7's capacitance only fills the field.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
