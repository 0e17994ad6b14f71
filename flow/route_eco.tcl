# Hold that routing took back is repaired on extracted wires, in each of
# sign-off's modes, and the new buffers are routed in place. In the functional
# mode scan_en is held at 0 as sign-off holds it: left free, the timer takes
# the scan flops' D arcs for another state of SE and misses hold there. Each
# round's rerouting moves other wires too, so the functional mode is repaired
# once more at the end.
proc repair_routed_hold {round mode} {
    set spef $::env(RESULTS_DIR)/5_2_route_eco$round.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }

    # port budgets follow the routed tree, as they do at sign-off
    set ::clock_tree_built 1
    unset -nocomplain ::env(SCAN_EN_FREE)
    if {$mode eq "shift"} {
        source $::env(SHIFT_SDC_FILE)
    } else {
        source $::env(FUNC_SDC_FILE)
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) -max_buffer_percent 5 -verbose
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
}

repair_routed_hold 1 func
repair_routed_hold 2 shift
repair_routed_hold 3 func

# Spare groups take free sites once routing and its hold repair are done, and
# their ties are routed in place. Earlier in the flow they change what the tree
# builder and the repairs do.
global_route -start_incremental
source [file dirname [info script]]/spares.tcl
check_placement -verbose
global_route -end_incremental
detailed_route {*}$::all_args
