# WIRE PARASITICS BEFORE EXTRACTION
# The platform's per-layer values, with the clock estimate taken from M5
# (19 mohm/um) in place of the platform's 51 mohm/um, since the trees are
# routed on the upper layers. M8 and M9 get the extraction rules' values,
# without which the drop analysis stops (PSM-0021).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
