# lef abstract of the routed block

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# The chip's grid lands on the M8 and M9 straps, so those straps become pins
# and their wires and vias leave the database of this session. The abstract
# then blocks M1 to M7 over the whole die and leaves M8 and M9 to the pins.
foreach name {VDD VSS} {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    foreach wire [[$block findNet $name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set top [[$via getTopLayer] getName]
                if {$top in {M8 M9}} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getName] eq "M8"} {
                odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            if {[$layer getName] in {M8 M9}} {
                odb::dbSBox_destroy $box
            }
        }
    }
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/gme.lef
