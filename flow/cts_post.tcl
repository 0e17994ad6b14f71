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

# The two halves of a 256-bit ram (u_low, u_high) share one clock buffer
# where their clock pins lie within RAM_CLOCK_SHARE um of each other, since the
# buffer and the clock pin of each ram cost power in every cycle that its
# branch runs. Without RAM_CLOCK_SHARE each ram has its own.
set ram_groups {}
foreach entry $::ram_clocks {
    lassign $entry ram_name branch_name
    set key $ram_name
    if {[info exists ::env(RAM_CLOCK_SHARE)] && [regexp {^(.*)\.u_(low|high)$} $ram_name -> wrapper]} {
        set key $wrapper
    }
    dict lappend ram_groups $key [list $ram_name $branch_name]
}
set ::ram_clock_groups {}
dict for {key members} $ram_groups {
    set shared [expr {[llength $members] == 2 && [lindex $members 0 1] eq [lindex $members 1 1]}]
    if {$shared} {
        lassign [lrange [[[$block findInst [lindex $members 0 0]] findITerm clk] getAvgXY] 1 2] x0 y0
        lassign [lrange [[[$block findInst [lindex $members 1 0]] findITerm clk] getAvgXY] 1 2] x1 y1
        set apart [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
        set shared [expr {$apart <= $::env(RAM_CLOCK_SHARE)}]
    }
    if {$shared} {
        lappend ::ram_clock_groups [list $key [lindex $members 0 1] [lmap member $members {lindex $member 0}]]
    } else {
        foreach member $members {
            lappend ::ram_clock_groups [list [lindex $member 0] [lindex $member 1] [list [lindex $member 0]]]
        }
    }
}

# each ram or pair gets a buffer of its own beside its clock pins, fed from the
# net that feeds the nearest leaf of its branch, so that it is clocked with the
# registers of that leaf without loading it
set ram_buffer [[ord::get_db] findMaster $::env(RAM_CLOCK_BUFFER)]
foreach group $::ram_clock_groups {
    lassign $group ram_name branch_name members
    set branch [$block findNet $branch_name]
    if {$branch eq "NULL"} {
        error "clock net $branch_name of $ram_name is gone after the tree"
    }
    set ram_x 0
    set ram_y 0
    foreach member $members {
        lassign [lrange [[[$block findInst $member] findITerm clk] getAvgXY] 1 2] x y
        set ram_x [expr {$ram_x + $x / double([llength $members])}]
        set ram_y [expr {$ram_y + $y / double([llength $members])}]
    }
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
    foreach member $members {
        [[$block findInst $member] findITerm clk] connect $clock_net
    }
    $buffer setLocation [expr {round($ram_x)}] [expr {round($ram_y)}]
    $buffer setPlacementStatus PLACED
    puts "cts: $ram_name clock from [$feed getName]"
}
global_connect

# port budgets follow the tree from here on
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement


# Each RAM input asks 50 ps of hold at every corner, and each RAM output
# gives its data a fixed 218 ps after the clock (typical view), which the
# registers' clock, 1.8 times slower at SS than at FF, can overtake. So a RAM
# clocked early spares hold buffers on its inputs at FF and costs them on its
# outputs at SS; a RAM clocked late does the reverse, and takes setup from its
# read paths. Each RAM clock is tried at every level of its branch, from the
# feed of its nearest leaf up to the branch's gate. It is kept at the lowest
# level where hold before repair reaches RAM_HOLD_AIM_IN into the RAM and
# RAM_HOLD_AIM_OUT out of it, since a higher level loads the upper tree and
# delays the branch. Where no level reaches both, it is kept where the worse
# of the two shortfalls is least. Only levels that leave RAM_SETUP_RESERVE of
# setup at SS into the RAM and out of it are taken, if any does. The aim into
# the RAM is the larger, because the long wire from the tree to the RAM's own
# buffer comes out slower once routed than on the placement's estimate.
set reserve $::env(RAM_SETUP_RESERVE)
set aim_in $::env(RAM_HOLD_AIM_IN)
set aim_out $::env(RAM_HOLD_AIM_OUT)

proc tap_level {buffer net} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
}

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

# worst slack of the paths that the arguments select, or "" where none is timed
proc worst_path_slack {args} {
    set worst ""
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc min_of {a b} {
    if {$a eq ""} { return $b }
    if {$b eq ""} { return $a }
    expr {min($a, $b)}
}

# input and output slacks of a RAM: hold in and out over both corners, setup
# in and out at ss
proc ram_slacks {members} {
    set inputs [get_pins -of_objects [get_cells $members] -filter "direction == input && name != clk"]
    set outputs [get_pins -of_objects [get_cells $members] -filter "direction == output"]
    set hold_in ""
    set hold_out ""
    foreach corner {fast slow} {
        set hold_in [min_of $hold_in [worst_path_slack -path_delay min -corner $corner -to $inputs]]
        set hold_out [min_of $hold_out [worst_path_slack -path_delay min -corner $corner -through $outputs]]
    }
    set setup_in [worst_path_slack -path_delay max -corner slow -to $inputs]
    set setup_out [worst_path_slack -path_delay max -corner slow -through $outputs]
    foreach value [list $hold_in $hold_out $setup_in $setup_out] {
        if {$value eq ""} {
            error "$members: a path into or out of it is not timed"
        }
    }
    return [list $hold_in $hold_out $setup_in $setup_out]
}

set report [open $::env(REPORTS_DIR)/ram_clocks.txt w]
puts $report [format "%-20s %5s %8s %8s %8s %8s %8s %8s  %s" ram level ff_early ss_late hold_in hold_out setup_in setup_out net]
foreach group $::ram_clock_groups {
    lassign $group ram_name branch_name members
    set buffer [$block findInst "${ram_name}_clock_buffer"]
    set feed [[$buffer findITerm A] getNet]

    # the levels of the branch, from the feed up to the nearest clock gate
    set levels [list $feed]
    set net $feed
    while {1} {
        set driver [driver_pin $net]
        if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} break
        set net [[[$driver getInst] findITerm A] getNet]
        lappend levels $net
    }

    set best ""
    set chosen $feed
    set level 0
    set most_setup ""
    foreach net $levels {
        tap_level $buffer $net
        lassign [ram_slacks $members] hold_in hold_out setup_in setup_out
        lassign [clock_arrivals "[lindex $members 0]/clk"] late early
        puts $report [format "%-20s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $ram_name $level $early $late \
            $hold_in $hold_out $setup_in $setup_out [$net getName]]
        set setup [expr {min($setup_in, $setup_out)}]
        if {$most_setup eq "" || $setup > [lindex $most_setup 0]} {
            set most_setup [list $setup $net]
        }
        if {$setup_in >= $reserve && $setup_out >= $reserve} {
            set score [expr {min($hold_in - $aim_in, $hold_out - $aim_out)}]
            if {$best eq "" || $score > $best} {
                set best $score
                set chosen $net
            }
            if {$score >= 0} break
        }
        incr level
    }
    # where no level leaves the reserve, the one with the most setup is kept,
    # and timing repair below takes the rest
    if {$best eq ""} {
        set chosen [lindex $most_setup 1]
        puts $report [format "%s: no level leaves %s ps of setup, %.1f ps at best" $ram_name $reserve [lindex $most_setup 0]]
    }
    tap_level $buffer $chosen
    puts $report "$ram_name: kept at [$chosen getName]"
}
close $report
puts [exec cat $::env(REPORTS_DIR)/ram_clocks.txt]

# A copy register loaded from another register with no logic between them,
# behind a clock gate of its own, takes hold buffers on every bit wherever its
# gate's branch is clocked later than its source's. Each source gate named in
# COPY_LAUNCH_GATES whose registers give less than COPY_HOLD_AIM of hold before
# repair gets one buffer in front of its clock pin. The buffers of
# COPY_DELAY_BUFFERS are tried from the first (fastest) on, and the first that
# reaches the aim is kept, else the last, so that the registers are clocked no
# later than they need. A buffer is not kept where setup out of the registers
# would fall under COPY_SETUP_RESERVE at SS.

# registers under a clock pin, through the tree's buffers
proc leaf_registers {pin} {
    set inst [$pin getInst]
    if {[is_clock_buffer $inst]} {
        set found {}
        foreach sink [[[$inst findITerm Y] getNet] getITerms] {
            if {[$sink isInputSignal]} {
                lappend found {*}[leaf_registers $sink]
            }
        }
        return $found
    }
    if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        return [list $inst]
    }
    return {}
}

proc register_clock_pins {gate} {
    set pins {}
    foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$sink isInputSignal]} continue
        foreach leaf [leaf_registers $sink] {
            lappend pins [get_pins "[$leaf getName]/CLK"]
        }
    }
    return $pins
}

set copy_report [open $::env(REPORTS_DIR)/copy_gates.txt w]
puts $copy_report [format "%-60s %-24s %8s %8s" gate delay hold setup]
if {[info exists ::env(COPY_LAUNCH_GATES)] && [string trim $::env(COPY_LAUNCH_GATES)] ne ""} {
    set aim $::env(COPY_HOLD_AIM)
    set reserve $::env(COPY_SETUP_RESERVE)
    set delay_masters {}
    foreach name $::env(COPY_DELAY_BUFFERS) {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "COPY_DELAY_BUFFERS: $name not found"
        }
        lappend delay_masters $master
    }
    # data inputs only: scan links are timed in the shift mode
    set data_ends [get_pins -of_objects [all_registers -edge_triggered] \
        -filter "direction == input && is_clock == false && name != SI && name != SE"]
    set gates 0
    set inserted 0
    foreach inst [$block getInsts] {
        set matched 0
        foreach pattern $::env(COPY_LAUNCH_GATES) {
            if {[string match $pattern [$inst getName]]} {
                set matched 1
            }
        }
        if {!$matched} continue
        incr gates
        set clocks [register_clock_pins $inst]
        if {![llength $clocks]} {
            error "[$inst getName]: no registers behind it"
        }
        set hold [worst_path_slack -path_delay min -from $clocks -to $data_ends]
        set setup [worst_path_slack -path_delay max -corner slow -from $clocks -to $data_ends]
        puts $copy_report [format "%-60s %-24s %8.1f %8.1f" [$inst getName] none $hold $setup]
        if {$hold eq "" || $hold >= $aim} continue

        set clock_pin [$inst findITerm CLK]
        set net [$clock_pin getNet]
        set name "[$inst getName]_delay"
        set delayed [odb::dbNet_create $block "${name}_clock"]
        $delayed setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $delayed
        lassign [$inst getLocation] x y
        set kept ""
        foreach master $delay_masters {
            set buffer [odb::dbInst_create $block $master $name]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $delayed
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            estimate_parasitics -placement
            set new_hold [worst_path_slack -path_delay min -from $clocks -to $data_ends]
            set new_setup [worst_path_slack -path_delay max -corner slow -from $clocks -to $data_ends]
            puts $copy_report [format "%-60s %-24s %8.1f %8.1f" [$inst getName] [$master getName] $new_hold $new_setup]
            if {$new_setup ne "" && $new_setup < $reserve} {
                odb::dbInst_destroy $buffer
                puts $copy_report "  not kept: setup out of its registers [format %.1f $new_setup]"
                break
            }
            set kept $master
            if {$new_hold >= $aim || $master eq [lindex $delay_masters end]} break
            odb::dbInst_destroy $buffer
        }
        if {$kept eq ""} {
            $clock_pin disconnect
            $clock_pin connect $net
            odb::dbNet_destroy $delayed
            estimate_parasitics -placement
        } else {
            incr inserted
        }
    }
    if {$inserted} {
        global_connect
    }
    puts $copy_report "$gates source gates, $inserted delay buffers in all"
    if {!$gates} {
        error "COPY_LAUNCH_GATES matches no gate"
    }
}
close $copy_report
puts [exec cat $::env(REPORTS_DIR)/copy_gates.txt]

# The registers that no clock gate clocks hang on short branches near the
# root, which the tree builder leaves up to 35 ps ahead of the gated ones at
# SS. Where UNGATED_DELAY_BUFFER is set, each net that clocks such registers
# gets that buffer after its driver.
proc behind_gate {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 1
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

if {[info exists ::env(UNGATED_DELAY_BUFFER)]} {
    set ungated_nets {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set net [$clock_pin getNet]
        if {[behind_gate $net] || [$net getName] in $ungated_nets} continue
        lappend ungated_nets [$net getName]
    }
    foreach net $ungated_nets {
        insert_buffer -net $net -buffer_cell $::env(UNGATED_DELAY_BUFFER) -buffer_name ungated_delay -net_name ungated_clock
    }
    puts "cts: [llength $ungated_nets] clock nets of ungated registers behind $::env(UNGATED_DELAY_BUFFER)"
    estimate_parasitics -placement
}

# hold repair may take up to 40% of the instances
repair_timing_helper -max_buffer_percent 40

detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
