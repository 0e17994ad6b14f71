# idle standard-cell power against the workload's, from two reports of cell_power.tcl
lassign $argv workload_file idle_file limit_pct

proc figures {file} {
    set figures {}
    set report [open $file]
    while {[gets $report line] >= 0} {
        if {[regexp {^(\w+_mw) (\S+)$} $line -> name value]} {
            dict set figures $name $value
        }
        if {[regexp {^unannotated\s+(\d+)} $line -> count] && $count > 0} {
            puts "IDLE POWER FAIL: $count pins of $file without activity"
            exit 1
        }
    }
    close $report
    foreach name {cells_mw sequential_mw combinational_mw clock_tree_mw clock_gates_mw spares_mw rams_mw} {
        if {![dict exists $figures $name]} {
            puts "IDLE POWER FAIL: no $name in $file"
            exit 1
        }
    }
    return $figures
}

set workload [figures $workload_file]
set idle [figures $idle_file]

puts [format "%-14s %9s %9s" "mW at TT" workload idle]
foreach {name label} {sequential_mw sequential combinational_mw combinational clock_tree_mw "clock tree" clock_gates_mw "clock gates" cells_mw "cells" spares_mw "spares, within" rams_mw "rams, left out"} {
    puts [format "%-14s %9.3f %9.3f" $label [dict get $workload $name] [dict get $idle $name]]
}

set ratio_pct [expr {100.0 * [dict get $idle cells_mw] / [dict get $workload cells_mw]}]
set result [expr {$ratio_pct <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "IDLE POWER %s: idle %.3f mW is %.1f%% of the workload's %.3f mW, limit %s%%" \
    $result [dict get $idle cells_mw] $ratio_pct [dict get $workload cells_mw] $limit_pct]
exit [expr {$result eq "PASS" ? 0 : 1}]
