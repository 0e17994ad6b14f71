# a netlist for the equivalence check, without the scan outputs that the rtl
# ties low, nor taps and fill (EXPORT_STAGE, by default the placed design)

set stage 3_place
if {[info exists ::env(EXPORT_STAGE)]} {
    set stage $::env(EXPORT_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[string match scan_out* [$term getName]]} {
        odb::dbBTerm_destroy $term
    }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RESULTS_DIR)/${stage}_equivalence.v
