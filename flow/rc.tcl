source $::env(PLATFORM_DIR)/setRC.tcl

# the technology has no resistance for the power layers, which stops the grid analysis
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

# clock wires go on the upper layers
set_wire_rc -clock -layer M5
