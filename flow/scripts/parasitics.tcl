source $::env(PLATFORM_DIR)/setRC.tcl
# the platform gives M8 and M9 no resistance, which stops the power grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# the platform estimates clock wires at 51 ohm/um, while the tree will run on M5 at 19
set_wire_rc -clock -layer M5
