# rdch_top final report preparation

source $::env(RDCH_ROOT)/flow/supplies.tcl

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the drop analysis on the
# supply mesh. The resistances are the extraction rules'; the capacitance is
# taken from M7.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
