source $::env(PLATFORM_DIR)/setRC.tcl

# WIRES FITTED TO THE BLOCK'S EXTRACTION
# The platform's figures were fitted on small designs. On block-route-17 the
# setup paths lost 66 to 167 ps between the global routes' estimate and the
# extraction of the routed wires, at the same wire lengths (within 3% on 44
# long nets): the extraction gave the long nets 0.19 fF/um at the median and
# up to 0.27 fF/um on M7 among neighbours, against the platform's 0.15 fF/um
# for M7, and the slew misses came out of the same gap. The figures below
# are a fit of the kit's extraction of block-route-17's routed wires
# (flow/rc_fit.py: 7,819 signal and 1,129 clock nets, median capacitance error
# 11.8% and 10.5%), for the placement estimate (set_wire_rc) and for the
# global routes' estimate by layer (set_layer_rc). Vias keep the platform's
# figures.
set_layer_rc -layer M2 -resistance 3.0077E-02 -capacitance 1.9062E-01
set_layer_rc -layer M3 -resistance 3.1282E-02 -capacitance 1.7215E-01
set_layer_rc -layer M4 -resistance 1.7973E-02 -capacitance 1.9313E-01
set_layer_rc -layer M5 -resistance 1.8541E-02 -capacitance 2.0240E-01
set_layer_rc -layer M6 -resistance 1.0820E-02 -capacitance 1.8455E-01
set_layer_rc -layer M7 -resistance 1.1982E-02 -capacitance 1.9455E-01
set_wire_rc -signal -resistance 2.1208E-02 -capacitance 1.8808E-01
set_wire_rc -clock -resistance 1.8534E-02 -capacitance 1.8714E-01

# SUPPLY LAYERS
# The platform gives M8 and M9 no resistance, and the drop analysis then stops
# (PSM-0021). These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
