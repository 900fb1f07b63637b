# The platform gives M8 and M9 no resistance, which stops the power grid analysis of the final
# report. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

source $::env(COMMON_FLOW)/unique_names.tcl
