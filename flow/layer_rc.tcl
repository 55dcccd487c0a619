source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires are estimated as M5 (19 ohm/um), where the kit gives 51 ohm/um.
set_wire_rc -clock -layer M5

# The kit gives M8 and M9 no resistance, and the drop analysis stops without one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
