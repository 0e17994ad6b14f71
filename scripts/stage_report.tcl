# worst path into each stage of the scoring pipeline at ss, against the floor of 55% of the period

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set period [get_property [get_clocks clk] period]
set floor [expr {0.55 * $period}]

set stages [dict create]
foreach cell [get_cells -quiet u_score_pipe.*] {
    if {[regexp {^u_score_pipe\.(?:[^.]*\.)*stage([0-9]+)_} [get_full_name $cell] -> stage]} {
        dict lappend stages [scan $stage %d] $cell
    }
}
if {[dict size $stages] == 0} {
    error "no stage registers (u_score_pipe.stage<N>_*) in the placed design"
}

set scratch $::env(REPORTS_DIR)/stage_path.rpt
set report [open $::env(REPORTS_DIR)/stage_report.txt w]
set misses 0
set line [format "%-6s %9s %11s %8s %9s  %s" stage registers "worst (ps)" period "slack" "start -> end"]
puts $report $line
puts $line
foreach stage [lsort -integer [dict keys $stages]] {
    set cells [dict get $stages $stage]
    report_checks -to $cells -path_delay max -digits 1 > $scratch
    set handle [open $scratch]
    set text [read $handle]
    close $handle
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
        ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival] ||
        ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "stage $stage: no timed path into its registers"
    }
    set share [expr {100.0 * $arrival / $period}]
    set verdict [expr {$arrival >= $floor ? "" : "  BELOW FLOOR"}]
    if {$arrival < $floor} { incr misses }
    set line [format "%-6d %9d %11.1f %7.1f%% %9.1f  %s -> %s%s" $stage [llength $cells] $arrival $share $slack $start $end $verdict]
    puts $report $line
    puts $line
}
set line [format "floor %.1f ps (55%% of %.1f ps): %d of %d stages below" $floor $period $misses [dict size $stages]]
puts $report $line
puts $line
close $report
file delete $scratch
if {$misses} {
    exit 1
}
