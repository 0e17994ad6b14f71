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
# every ram input needs 50 ps of hold, a few buffers each, which is more than
# the repair's default share of the design
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
