set block [ord::get_db_block]

proc is_clock_buffer {inst} {
    expr {[string match BUF* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}
}

# nets below a gated branch that reach register clock pins, through the tree's
# buffers only: a stage gate below it starts a branch that the ram must not share
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_clock_buffer $inst]} {
            lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

proc driver_place {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [lrange [$pin getAvgXY] 1 2]
        }
    }
    return {}
}

# each ram gets a buffer of its own beside its clock pin, fed from the net that
# feeds the nearest leaf of its branch, so that it is clocked with the registers
# of that leaf without loading it
set ram_buffer [[ord::get_db] findMaster $::env(RAM_CLOCK_BUFFER)]
foreach entry $::ram_clocks {
    lassign $entry ram_name branch_name
    set ram [$block findInst $ram_name]
    set branch [$block findNet $branch_name]
    if {$branch eq "NULL"} {
        error "clock net $branch_name of $ram_name is gone after the tree"
    }
    set pin [$ram findITerm clk]
    lassign [lrange [$pin getAvgXY] 1 2] ram_x ram_y
    set nearest ""
    set best {}
    foreach leaf [leaf_nets $branch] {
        set place [driver_place $leaf]
        if {$place eq ""} continue
        lassign $place x y
        set distance [expr {abs($x - $ram_x) + abs($y - $ram_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set feed $branch
    if {$nearest ne ""} {
        foreach driver [$nearest getITerms] {
            if {[$driver isOutputSignal]} {
                set feed [[[$driver getInst] findITerm A] getNet]
            }
        }
    }
    set buffer [odb::dbInst_create $block $ram_buffer "${ram_name}_clock_buffer"]
    set clock_net [odb::dbNet_create $block "${ram_name}_clock"]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    $pin connect $clock_net
    $buffer setLocation [expr {round($ram_x)}] [expr {round($ram_y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: $ram_name clock from [$feed getName]"
}
global_connect

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Each ram input needs 50 ps of hold at every corner, which its registers'
# short paths don't give. The ram clock is moved up its branch, one level of
# the tree at a time, until at ff it arrives RAM_CLOCK_EARLY before the
# earliest register that launches into the ram, as long as setup into the ram
# keeps RAM_SETUP_RESERVE at ss. Hold is then met by skew and not by buffers.
set early $::env(RAM_CLOCK_EARLY)
set reserve $::env(RAM_SETUP_RESERVE)

# late arrival at ss and early arrival at ff
proc clock_arrivals {pin_name} {
    set pin [get_pins $pin_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "no clock arrival at $pin_name"
    }
    return [list $late $early]
}

proc driver_pin {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return NULL
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc worst_input_setup {ram_name} {
    set worst {}
    foreach pin [get_pins -of_objects [get_cells $ram_name] -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

set report [open $::env(REPORTS_DIR)/ram_clocks.txt w]
puts $report [format "%-20s %9s %9s %9s %9s %9s %9s  %s" ram launch_ff before_ff after_ff before_ss after_ss setup_ss feed]
foreach entry $::ram_clocks {
    set ram_name [lindex $entry 0]
    set buffer [$block findInst "${ram_name}_clock_buffer"]
    set feed [[$buffer findITerm A] getNet]
    lassign [clock_arrivals "$ram_name/clk"] ram_late ram_early
    set setup [worst_input_setup $ram_name]

    # earliest launch into the ram at ff
    set launch {}
    set inputs [get_pins -of_objects [get_cells $ram_name] -filter "direction == input"]
    foreach path [find_timing_paths -path_delay min -corner fast -to $inputs -group_path_count 2000 -endpoint_path_count 1] {
        set start_cell [get_cells -of_objects [get_property $path startpoint]]
        set clock_pins [get_pins -of_objects $start_cell -filter "is_clock"]
        if {![llength $clock_pins]} continue
        set arrival [lindex [clock_arrivals [get_full_name [lindex $clock_pins 0]]] 1]
        if {$launch eq "" || $arrival < $launch} {
            set launch $arrival
        }
    }
    if {$launch eq "" || $setup eq ""} {
        error "$ram_name: no timed path into it"
    }

    # up the branch
    lassign [clock_arrivals [pin_name [driver_pin $feed]]] feed_late feed_early
    set late_offset [expr {$ram_late - $feed_late}]
    set early_offset [expr {$ram_early - $feed_early}]
    # a level that passes the aim is taken only if it lands nearer to it than
    # the level below, since a RAM clocked too early loses hold on its read data
    set target [expr {$launch - $early}]
    set chosen $feed
    set chosen_early $ram_early
    set net $feed
    while {1} {
        set driver [driver_pin $net]
        if {$driver eq "NULL"} break
        lassign [clock_arrivals [pin_name $driver]] late early_arrival
        set predicted_setup [expr {$setup + $late + $late_offset - $ram_late}]
        if {$predicted_setup < $reserve} break
        set predicted_early [expr {$early_arrival + $early_offset}]
        if {$predicted_early <= $target} {
            if {$target - $predicted_early < $chosen_early - $target} {
                set chosen $net
            }
            break
        }
        set chosen $net
        set chosen_early $predicted_early
        if {![is_clock_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$chosen ne $feed} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $chosen
        estimate_parasitics -placement
    }
    lassign [clock_arrivals "$ram_name/clk"] after_late after_early
    puts $report [format "%-20s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f  %s" $ram_name $launch $ram_early \
        $after_early $ram_late $after_late [worst_input_setup $ram_name] [$chosen getName]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/ram_clocks.txt]

# hold repair may take up to 40% of the instances
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
