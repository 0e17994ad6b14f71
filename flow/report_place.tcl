# placed timing in the functional mode at ss, as sign-off constrains it, and the
# placed design's own checks: constrained endpoints and connected supplies

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format summary > $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format summary >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report

set failed {}
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    lappend failed "unconstrained or unclocked endpoints"
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        lappend failed "$net is not connected to every cell"
    }
}
if {[llength $failed]} {
    error "placed design: [join $failed {, }]"
}
