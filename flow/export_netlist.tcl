# the placed netlist for the equivalence check, without the scan outputs that the rtl ties low

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_place_equivalence.v
