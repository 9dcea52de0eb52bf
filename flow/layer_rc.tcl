# Wire values of the platform, and of the two supply layers that it leaves out
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are routed on M5 and above, so their estimate takes M5's values.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which stops the drop analysis. These are the values
# of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
