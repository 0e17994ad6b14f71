# q = 0 turns the ratio test off: spare gates hold the ratio test's failing
# output (the comparator's net, found by its synthesized name) low while the
# ratio is zero, and give the matcher's run register a new input. Cells,
# places and sizes stay as the base has them; only the touched nets are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set touched [dict create]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the base"
    }
    return $inst
}

proc pin_of {inst_name pin_name} {
    set pin [[find_inst $inst_name] findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "eco: no pin $pin_name on $inst_name"
    }
    return $pin
}

proc net_of {inst_name pin_name} {
    set net [[pin_of $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin_name is not connected"
    }
    return $net
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the base"
    }
    return $net
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# a spare is free while every input is on its group's tie and its output is open
proc is_free_spare {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { return 0 }
        if {[$pin isInputSignal] && ![string match spare_*_tie_lo [[$pin getNet] getName]]} { return 0 }
    }
    return 1
}

# the free spare of a kind (nand2, nor2, and2, or2, ...) nearest to the pins it will join
proc take_spare {kind pins} {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] ok pin_x pin_y
        if {!$ok} {
            lassign [[$pin getInst] getLocation] pin_x pin_y
        }
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins]}]
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^spare_r\\d+_c\\d+_${kind}(_\\d)?\$" [$inst getName]]} continue
        if {![is_free_spare $inst]} continue
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco: no free spare $kind"
    }
    puts [format "eco: %-28s %-22s at (%.2f, %.2f), %.1f um from its pins" [$best getName] \
        [[$best getMaster] getName] {*}[lmap v [$best getLocation] {expr {$v / double([[ord::get_db_block] getDbUnitsPerMicron])}}] \
        [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    return $best
}

# a spare gate of a kind, its input pins on the given nets, driving a new net
proc spare_gate {kind output_name connections} {
    set pins {}
    foreach {pin_name net} $connections {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend pins $pin
            }
        }
    }
    set gate [take_spare $kind $pins]
    # the spare and its tie were kept from repair, and are edited here
    $gate setDoNotTouch 0
    foreach {pin_name net} $connections {
        set pin [$gate findITerm $pin_name]
        if {$pin eq "NULL" || ![$pin isInputSignal]} {
            error "eco: [$gate getName] has no input $pin_name"
        }
        touch [$pin getNet]
        [$pin getNet] setDoNotTouch 0
        $pin disconnect
        $pin connect $net
        touch $net
    }
    set output [odb::dbNet_create [ord::get_db_block] $output_name]
    [$gate findITerm Y] connect $output
    touch $output
    return $output
}

proc move_pin {pin net} {
    touch [$pin getNet]
    $pin disconnect
    $pin connect $net
    touch $net
}

global_route -start_incremental

# ratio not zero, from the ratio registers' inverted outputs
set ratio_zero_a [spare_gate nand2 eco_ratio_set_a [list A [net_of {u_matcher.ratio[0]$_DFFE_PP_} QN] B [net_of {u_matcher.ratio[1]$_DFFE_PP_} QN]]]
set ratio_zero_b [spare_gate nand2 eco_ratio_set_b [list A [net_of {u_matcher.ratio[2]$_DFFE_PP_} QN] B [net_of {u_matcher.ratio[3]$_DFFE_PP_} QN]]]
set ratio_set [spare_gate or2 eco_ratio_set [list A $ratio_zero_a B $ratio_zero_b]]

# a result passes when q = 0: the ratio test's failing output (the comparator's
# AND-OR gate, net _051399_) is held low while the ratio is zero
set test_failed [find_net _051399_]
set test_loads [lmap pin [$test_failed getITerms] { if {![$pin isInputSignal]} continue; set pin }]
set failed_and_set [spare_gate and2 eco_ratio_test_failed [list A $test_failed B $ratio_set]]
foreach pin $test_loads {
    move_pin $pin $failed_and_set
}

# run with one previous descriptor when q = 0. run loads only in START, in
# which the ratio registers' inputs carry the frame's q. The new term goes into
# a NAND2 that takes the place of the inverter at run's input, so that q,
# which arrives late behind the START decode, passes four spare gates and not
# the AND-OR gate as well (through _079135_'s B3 it missed setup by 27 ps).
set ratio_low_a [spare_gate nor2 eco_next_ratio_low_a [list A [net_of {u_matcher.ratio[0]$_DFFE_PP_} D] B [net_of {u_matcher.ratio[1]$_DFFE_PP_} D]]]
set ratio_low_b [spare_gate nor2 eco_next_ratio_low_b [list A [net_of {u_matcher.ratio[2]$_DFFE_PP_} D] B [net_of {u_matcher.ratio[3]$_DFFE_PP_} D]]]
set next_ratio_zero [spare_gate and2 eco_next_ratio_zero [list A $ratio_low_a B $ratio_low_b]]

# one previous descriptor, a current list and START: nets _051461_ (n_cur = 0),
# _051462_ (n_prev < 2) and _046980_ (START) of the synthesized netlist
set one_short_a [spare_gate nor2 eco_one_short_a [list A [find_net _051461_] B [net_of {u_matcher.n_prev[0]$_DFFE_PP_} QN]]]
set one_short_b [spare_gate and2 eco_one_short_b [list A $one_short_a B [find_net _051462_]]]
set one_short_start [spare_gate and2 eco_one_short_start [list A $one_short_b B [find_net _046980_]]]
set single_run_n [spare_gate nand2 eco_single_run_n [list A $next_ratio_zero B $one_short_start]]

# run's next value: the old one (the AND-OR gate's output, inverted) or the new term
set run_input [pin_of {u_matcher.run$_DFFE_PP_} D]
set run_next [spare_gate nand2 eco_run_next [list A [find_net _051463_] B $single_run_n]]
move_pin $run_input $run_next

# the touched nets only are routed again, from what is left of their wires
# the router leaves dont_touch nets as they are
set nets [dict values $touched]
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# The router may still move a held net to make way. The make recipe refuses a
# route that changes a layer above the ones given and tries the next router
# seed, since each changed layer is a mask of the revision.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    return "[$wire getLength] [$wire length]"
}
foreach net $held {
    set signature([$net getName]) [wire_signature $net]
}

set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -end_incremental
detailed_route -droute_end_iter 64 -or_seed $::env(ECO_ROUTER_SEED) \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt
set moved {}
foreach net $held {
    if {[wire_signature $net] ne $signature([$net getName])} {
        lappend moved [$net getName]
    }
    $net setDoNotTouch 0
}
puts "eco: router seed $::env(ECO_ROUTER_SEED), [llength $nets] nets routed again: [lsort [dict keys $touched]]"
puts "eco: [llength $moved] held nets moved: $moved"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
