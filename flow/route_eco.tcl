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

# Clock branches that the tree leaves early, where CLOCK_SPREAD is set: on the
# extracted wires, every register's late clock arrival at SS is read, and the
# block's clock net is walked from the port down. A net whose registers all
# lie more than CLOCK_SPREAD ps before the last register of the block, and
# whose latest register stays before it with the delay added, gets a chain of
# buffers after its driver, of the driver's own cell, one for each
# CLOCK_DELAY_STEP ps that its first register lacks; otherwise its branches
# are taken one by one, and early registers on the net itself get a chain of
# CLOCK_DELAY_BUFFER cells in front of their clock pins. The tree builder
# balances each gate's branch on placement estimates, and the rams' clock
# buffers, the copy delays and the routed wires move the branches apart by up
# to 30 ps after it.
proc clock_loads {net} {
    set registers {}
    set branches {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match ICG* [$master getName]]} {
            if {[$term getMTerm] ne [[$inst findITerm CLK] getMTerm]} continue
            set output [$inst findITerm GCLK]
        } elseif {[$master isSequential]} {
            lappend registers $term
            continue
        } else {
            set output [$inst findITerm Y]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend branches [$output getNet]
        }
    }
    return [list $registers $branches]
}

# first and last register arrival below a net
proc arrival_span {net} {
    global arrival_of span_of
    if {[info exists span_of($net)]} {
        return $span_of($net)
    }
    lassign [clock_loads $net] registers branches
    set low ""
    set high ""
    foreach term $registers {
        set arrival $arrival_of($term)
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
    }
    foreach branch $branches {
        lassign [arrival_span $branch] branch_low branch_high
        if {$branch_low eq ""} continue
        if {$low eq "" || $branch_low < $low} { set low $branch_low }
        if {$high eq "" || $branch_high > $high} { set high $branch_high }
    }
    set span_of($net) [list $low $high]
    return $span_of($net)
}

proc delay_net {net floor latest} {
    global arrival_of delays
    lassign [arrival_span $net] low high
    if {$low eq "" || $low >= $floor} return
    set count [expr {int(ceil(($floor - $low) / $::env(CLOCK_DELAY_STEP)))}]
    if {$high + $count * $::env(CLOCK_DELAY_STEP) <= $latest} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] }
        }
        set cell $::env(CLOCK_DELAY_BUFFER)
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set cell [[$driver getMaster] getName]
        }
        lappend delays [list net [$net getName] $cell $count $low]
        return
    }
    lassign [clock_loads $net] registers branches
    set early {}
    set first ""
    foreach term $registers {
        if {$arrival_of($term) < $floor} {
            lappend early "[[$term getInst] getName]/[[$term getMTerm] getName]"
            if {$first eq "" || $arrival_of($term) < $first} { set first $arrival_of($term) }
        }
    }
    if {[llength $early]} {
        set count [expr {int(ceil(($floor - $first) / $::env(CLOCK_DELAY_STEP)))}]
        lappend delays [list pins $early $::env(CLOCK_DELAY_BUFFER) $count $first]
    }
    foreach branch $branches {
        delay_net $branch $floor $latest
    }
}

proc balance_clock_branches {} {
    global arrival_of span_of delays
    set block [ord::get_db_block]
    set spef $::env(RESULTS_DIR)/5_2_route_branches.spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    unset -nocomplain ::env(SCAN_EN_FREE)
    source $::env(FUNC_SDC_FILE)

    array unset arrival_of
    array unset span_of
    set latest ""
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set term [$inst findITerm CLK]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        if {$arrival eq ""} {
            error "clock branches: no clock arrival at [$inst getName]/CLK"
        }
        set arrival_of($term) $arrival
        if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    if {$latest eq ""} {
        error "clock branches: no register has a clock arrival"
    }
    set floor [expr {$latest - $::env(CLOCK_SPREAD)}]
    set delays {}
    delay_net [[$block findBTerm clk] getNet] $floor $latest

    set inserted 0
    if {[llength $delays]} {
        global_route -start_incremental
        foreach entry $delays {
            lassign $entry kind target cell count first
            for {set index 0} {$index < $count} {incr index} {
                if {$kind eq "net"} {
                    insert_buffer -buffer_cell $cell -net [get_nets $target] -buffer_name branch_delay -net_name branch_clock
                } else {
                    insert_buffer -buffer_cell $cell -load_pins [get_pins $target] -load_pins_on_diff_nets \
                        -buffer_name branch_delay -net_name branch_clock
                }
                incr inserted
            }
            puts [format "clock branches: %s %s first at %.1f ps, %d x %s" $kind \
                [expr {$kind eq "net" ? $target : "[llength $target] clock pins"}] $first $count $cell]
        }
        detailed_placement
        global_route -end_incremental
        detailed_route {*}$::all_args
    }
    puts [format "clock branches: last register at %.1f ps, floor %.1f ps, %d delay buffers" $latest $floor $inserted]
}

if {[info exists ::env(CLOCK_SPREAD)]} {
    balance_clock_branches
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
