# hold that routing took back is repaired on extracted wires, and the new
# buffers are routed in place
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_eco.spef
}

# port budgets follow the routed tree, as they do at sign-off
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -max_buffer_percent 5 -verbose
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args
