source $::env(PLATFORM_DIR)/setRC.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The block's tree runs on
# M5 and above, so it is estimated with M5's own resistance (19 ohm/um).
set_wire_rc -clock -layer M5

# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, and the drop analysis then stops
# (PSM-0021). These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
