# hold buffers of a stage by the class of the endpoints that they delay, with
# the clock skew between launch and capture at those endpoints (fast corner)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {[string match 6_* $stage]} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
    }
} else {
    if {[string match 5_* $stage]} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}

set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    string match hold* [$inst getName]
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return NULL
}

# sinks behind a chain of hold buffers
proc sinks {net} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_hold_buffer $inst]} {
            lappend found {*}[sinks [output_net $inst]]
        } else {
            lappend found $pin
        }
    }
    if {[llength [$net getBTerms]]} {
        lappend found port:[[lindex [$net getBTerms] 0] getName]
    }
    return $found
}

proc endpoint_class {sink} {
    if {[string match port:* $sink]} {
        return output
    }
    set master [[$sink getInst] getMaster]
    set term [[$sink getMTerm] getName]
    if {[$master isBlock]} {
        return ram
    }
    if {$term eq "SI"} {
        return scan
    }
    if {[string match ICG* [$master getName]]} {
        return gate
    }
    return register
}

# the nearest clock gate above a clock pin, or the root
proc branch_of {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            return root
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return [$driver getName]
        }
        set net [$input getNet]
    }
    return root
}

proc clock_pin {inst} {
    foreach name {CLK clk} {
        set pin [$inst findITerm $name]
        if {$pin ne "NULL"} {
            return $pin
        }
    }
    return NULL
}

proc pin_name {pin} {
    return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# buffers and endpoints by class
set classes {ram scan register gate output}
foreach class $classes {
    set buffers($class) 0
    set endpoints($class) {}
}
set total 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr total
    set sink_classes {}
    foreach sink [sinks [output_net $inst]] {
        set class [endpoint_class $sink]
        lappend sink_classes $class
        if {![string match port:* $sink]} {
            set endpoint_pins([pin_name $sink]) $class
        }
    }
    # a buffer that feeds several classes counts for the first of them in
    # the order of the list
    foreach class $classes {
        if {$class in $sink_classes} {
            incr buffers($class)
            break
        }
    }
}

# skew at each endpoint behind a hold buffer
foreach class $classes {
    set skews($class) {}
    set crossing($class) 0
}
set details [open $::env(REPORTS_DIR)/${stage}_hold_endpoints.txt w]
foreach name [array names endpoint_pins] {
    set class $endpoint_pins($name)
    lassign [split $name /] inst_name term
    set inst [$block findInst $inst_name]
    set capture_pin [clock_pin $inst]
    if {$capture_pin eq "NULL"} continue
    set path [find_timing_paths -path_delay min -corner fast -to [get_pins [get_full_name [sta::find_pin $name]]]]
    if {$path eq ""} continue
    set start [get_property $path startpoint]
    set start_inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
    if {$start_inst eq "NULL"} continue
    set launch_pin [clock_pin $start_inst]
    if {$launch_pin eq "NULL"} continue
    set launch [get_property [sta::find_pin [pin_name $launch_pin]] arrival_min_rise]
    set capture [get_property [sta::find_pin [pin_name $capture_pin]] arrival_min_rise]
    if {$launch eq "" || $capture eq ""} continue
    lappend skews($class) [expr {$capture - $launch}]
    puts $details [format "%-8s %-70s %-60s %8.1f %8.1f" $class $name [$start_inst getName] [expr {$capture - $launch}] [get_property $path slack]]
    if {[branch_of $launch_pin] ne [branch_of $capture_pin]} {
        incr crossing($class)
    }
}

close $details

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc median {values} {
    if {![llength $values]} {
        return 0.0
    }
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

set report [open $::env(REPORTS_DIR)/${stage}_hold_breakdown.txt w]
puts $report "$stage: $total hold buffers"
puts $report [format "%-10s %8s %10s %12s %12s %12s %14s" class buffers endpoints mean_skew_ps median_ps max_skew_ps other_branch]
foreach class $classes {
    set values $skews($class)
    set most [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}]
    puts $report [format "%-10s %8d %10d %12.1f %12.1f %12.1f %14d" $class $buffers($class) \
        [llength $values] [mean $values] [median $values] $most $crossing($class)]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_hold_breakdown.txt]
