# Before the final report (PRE_FINAL_REPORT_TCL)
# The platform gives M8 and M9 no resistance, which stops the grid's drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
