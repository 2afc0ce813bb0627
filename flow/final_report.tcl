# M8 AND M9 RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). They get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# EXTRACTION
if {[info exists ::env(SC_EXTRACTION_TCL)] && $::env(SC_EXTRACTION_TCL) ne ""} {
  source $::env(SC_EXTRACTION_TCL)
}
