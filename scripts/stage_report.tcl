# worst path into each stage of the scoring pipeline at ss, against the floor of
# 55% of the period: on the placed design, or with the tree and the extracted
# wires of the routed one (STAGE=6_final). A path's time is counted from its
# launching clock edge at the register, so the tree's latency is left out.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage_name [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage_name.odb
unset -nocomplain ::env(SCAN_EN_FREE)
if {$stage_name eq "6_final"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
if {$stage_name eq "6_final"} {
    read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
    read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}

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
    report_checks -to $cells -path_delay max -corner slow -digits 1 > $scratch
    set handle [open $scratch]
    set text [read $handle]
    close $handle
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
        ![regexp {(-?[0-9.]+)\s+data arrival time} $text -> arrival] ||
        ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
        error "stage $stage: no timed path into its registers"
    }
    if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock network delay} $text -> latency]} {
        set arrival [expr {$arrival - $latency}]
    } elseif {$stage_name eq "6_final"} {
        error "stage $stage: no clock network delay in the path"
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
