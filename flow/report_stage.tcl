# timing of a stage in the functional mode at ss and ff, with the tree propagated

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

switch -glob $stage {
    4_* { estimate_parasitics -placement }
    5_* { estimate_parasitics -global_routing }
    6_* {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
        }
    }
}

set report $::env(REPORTS_DIR)/${stage}_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format summary > $report
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -corner fast -group_path_count 20 -format summary >> $report
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $report
report_clock_skew -setup -corner slow -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
foreach corner $::env(CORNERS) {
    set file [open $report a]
    puts $file [format "%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    close $file
}
