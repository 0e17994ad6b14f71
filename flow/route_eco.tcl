# hold that routing took back is repaired on extracted wires, and the new
# buffers are routed in place
extract_parasitics -ext_model_file $::env(RCX_RULES)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -max_buffer_percent 5 -verbose
detailed_placement
global_route -end_incremental
detailed_route {*}$::all_args
