# share of SLVT among the standard cells of a netlist
lassign $argv netlist_file limit_pct

set logic {R 0 L 0 SL 0}
set excluded {physical 0 macro 0}
set unknown {}
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z]\w*)\s+\\?\S+\s*\(} $line -> master]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        dict incr excluded physical
    } elseif {[string match fakeram* $master]} {
        dict incr excluded macro
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        dict incr logic $vt
    } else {
        lappend unknown $master
    }
}
close $netlist

if {[llength $unknown] > 0} {
    puts "VT MIX FAIL: [llength $unknown] cells of no known Vt, such as [lrange [lsort -unique $unknown] 0 4]"
    exit 1
}
set total [expr {[dict get $logic R] + [dict get $logic L] + [dict get $logic SL]}]
if {$total == 0} {
    puts "VT MIX FAIL: no standard cells in $netlist_file"
    exit 1
}

puts "netlist $netlist_file"
puts [format "%-6s %7s %7s" Vt cells share]
foreach {vt name} {R RVT L LVT SL SLVT} {
    set count [dict get $logic $vt]
    puts [format "%-6s %7d %6.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
puts [format "%-6s %7d" total $total]
puts "left out: [dict get $excluded physical] tap, fill and decap cells, [dict get $excluded macro] macros"

set slvt_pct [expr {100.0 * [dict get $logic SL] / $total}]
if {$slvt_pct > $limit_pct} {
    puts [format "VT MIX FAIL: SLVT %.1f%% of %d cells, limit %s%%" $slvt_pct $total $limit_pct]
    exit 1
}
puts [format "VT MIX PASS: SLVT %.1f%% of %d cells, limit %s%%" $slvt_pct $total $limit_pct]
