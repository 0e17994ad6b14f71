# insertion delay and skew of the clock tree by branch: the group gate at the
# top of each branch, the rams' own clocks, and the clock buffers by size and
# threshold. Arrivals are the late edge at ss and the early edge at ff, with
# the tree propagated (STAGE: 4_cts on placement estimates, 5_1_grt on global
# routes, 6_final extracted).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {$stage eq "6_final"} {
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

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return NULL
}

# gates and buffers from a clock pin up to the port
proc clock_path {pin} {
    set gates {}
    set buffers 0
    set net [$pin getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            lappend gates [$driver getName]
            set net [[$driver findITerm CLK] getNet]
        } else {
            incr buffers
            set input [$driver findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
    return [list $gates $buffers]
}

proc tied_low {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc group_name {gates} {
    if {![llength $gates]} {
        return ungated
    }
    regsub {\.u_icg$} [lindex $gates end] {} top
    return $top
}

set groups [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm clk]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    # spare flops whose clock pin is tied low have no arrival
    set spare [string match spare_* [$inst getName]]
    if {$spare && [tied_low [$pin getNet]]} continue
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    set late [get_property [get_pins $name] arrival_max_rise]
    set early [get_property [get_pins $name] arrival_min_rise]
    if {$late eq "" || $early eq ""} {
        error "no clock arrival at $name"
    }
    lassign [clock_path $pin] gates buffers
    set group [group_name $gates]
    if {[$master isBlock]} {
        set group "ram [$inst getName]"
    }
    if {$spare} {
        set group "spare flops"
    }
    dict lappend groups $group [list $late $early [llength $gates] $buffers]
}

proc column {entries index} {
    lmap entry $entries {lindex $entry $index}
}

set report [open $::env(REPORTS_DIR)/${stage}_clock_report.txt w]
puts $report "$stage: clock arrivals at the sinks, ss late and ff early, in ps"
puts $report [format "%-30s %6s %8s %8s %8s %8s %8s %8s %6s %7s" branch sinks ss_min ss_max ss_skew ff_min ff_max ff_skew gates buffers]
set all_late {}
set all_early {}
foreach group [lsort [dict keys $groups]] {
    set entries [dict get $groups $group]
    set late [column $entries 0]
    set early [column $entries 1]
    lappend all_late {*}$late
    lappend all_early {*}$early
    set ss_min [tcl::mathfunc::min {*}$late]
    set ss_max [tcl::mathfunc::max {*}$late]
    set ff_min [tcl::mathfunc::min {*}$early]
    set ff_max [tcl::mathfunc::max {*}$early]
    puts $report [format "%-30s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6d %7d" $group [llength $entries] \
        $ss_min $ss_max [expr {$ss_max - $ss_min}] $ff_min $ff_max [expr {$ff_max - $ff_min}] \
        [tcl::mathfunc::max {*}[column $entries 2]] [tcl::mathfunc::max {*}[column $entries 3]]]
}
set ss_min [tcl::mathfunc::min {*}$all_late]
set ss_max [tcl::mathfunc::max {*}$all_late]
set ff_min [tcl::mathfunc::min {*}$all_early]
set ff_max [tcl::mathfunc::max {*}$all_early]
puts $report [format "%-30s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" all [llength $all_late] \
    $ss_min $ss_max [expr {$ss_max - $ss_min}] $ff_min $ff_max [expr {$ff_max - $ff_min}]]

# the registers alone, with their mean arrival, which is the latency that the
# port budgets count from
set register_late {}
set register_early {}
dict for {group entries} $groups {
    if {[string match "ram *" $group]} continue
    lappend register_late {*}[column $entries 0]
    lappend register_early {*}[column $entries 1]
}
set ss_min [tcl::mathfunc::min {*}$register_late]
set ss_max [tcl::mathfunc::max {*}$register_late]
set ff_min [tcl::mathfunc::min {*}$register_early]
set ff_max [tcl::mathfunc::max {*}$register_early]
puts $report [format "%-30s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" registers [llength $register_late] \
    $ss_min $ss_max [expr {$ss_max - $ss_min}] $ff_min $ff_max [expr {$ff_max - $ff_min}]]
puts $report [format "register mean: %.1f ps at ss, %.1f ps at ff" \
    [expr {[tcl::mathop::+ {*}$register_late] / [llength $register_late]}] \
    [expr {[tcl::mathop::+ {*}$register_early] / [llength $register_early]}]]

# the tree's own cells
set cells [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
        dict incr cells $master
    }
}
puts $report "clock buffers:"
foreach master [lsort [dict keys $cells]] {
    puts $report [format "  %-28s %5d" $master [dict get $cells $master]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${stage}_clock_report.txt]
