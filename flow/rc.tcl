source $::env(PLATFORM_DIR)/setRC.tcl

# the technology has no resistance for the power layers, which stops the grid analysis
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15

# clock wires go on the upper layers
set_wire_rc -clock -layer M5

# Extraction takes each cut's resistance from the technology, which gives
# none, so vias would cost nothing. They get the platform's values in ohms
# (V9 as V8), which sign-off's extraction also uses.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
        error "no cut layer $layer"
    }
    $cut setResistance $ohms
}
