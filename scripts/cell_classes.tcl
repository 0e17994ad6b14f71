# instances of a saved stage by class, with their area: rams, registers,
# clock gates, logic, clock tree, hold buffers, other repair buffers, spares,
# taps and fill. The cell count leaves out the rams, spares, taps and fill, and
# is also given without the clock tree and the hold buffers.

read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets of the clock tree, from the port and the gates down to the registers
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets [$net getName] 1
    }
}

proc output_net {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getNet]
        }
    }
    return NULL
}

proc class_of {inst} {
    global clock_nets
    set master [$inst getMaster]
    set cell [$master getName]
    set name [$inst getName]
    if {[$master isBlock]} {
        return ram
    }
    if {[string match spare_* $name]} {
        return spare
    }
    switch -glob -- [$master getType] {
        CORE_SPACER { return fill }
        CORE_ANTENNACELL { return fill }
        CORE_WELLTAP { return tap }
        ENDCAP* { return tap }
    }
    if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
        return [expr {[string match TAPCELL* $cell] ? "tap" : "fill"}]
    }
    if {[string match ICG* $cell]} {
        return clock_gate
    }
    if {[$master isSequential]} {
        return register
    }
    if {[string match hold* $name]} {
        return hold
    }
    set net [output_net $inst]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
        return clock_tree
    }
    if {[regexp {^(rebuffer|input|output|load_slew|split|wire|max_length|max_cap|fanout|buffer|place|remap|clone)} $name]} {
        return repair
    }
    return logic
}

set classes {ram register clock_gate logic clock_tree hold repair spare tap fill}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
foreach inst [$block getInsts] {
    set class [class_of $inst]
    incr count($class)
    set master [$inst getMaster]
    set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set report [open $::env(REPORTS_DIR)/$::env(STAGE)_cell_classes.txt w]
puts $report [format "%-12s %8s %12s" class cells area_um2]
set cells 0
foreach class $classes {
    puts $report [format "%-12s %8d %12.1f" $class $count($class) $area($class)]
    if {$class ni {ram spare tap fill}} {
        incr cells $count($class)
    }
}
puts $report [format "%-12s %8d" "cells" $cells]
puts $report [format "%-12s %8d" "no tree/hold" [expr {$cells - $count(clock_tree) - $count(hold)}]]
close $report
puts [exec cat $::env(REPORTS_DIR)/$::env(STAGE)_cell_classes.txt]
