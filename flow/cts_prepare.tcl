# CLOCK WIRES
# The platform's clock wire value (51 ohm/um) is that of the lowest layers. The tree's nets run
# from M4 up, so the tree is sized with M5's values.
set_wire_rc -clock -layer M5

source $::env(DESIGN_DIR)/clock_gates.tcl
