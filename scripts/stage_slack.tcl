# worst setup slack at ss of every endpoint of a saved stage, in the functional
# mode, as a table that scripts/unit_slack.py groups by unit: the placed design
# with ideal clocks and estimated wires, later stages with the tree propagated
# and the global routes or the extracted wires

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
unset -nocomplain ::env(SCAN_EN_FREE)
if {![string match 3_* $stage]} {
    set ::clock_tree_built 1
}
source $::env(FUNC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

switch -glob $stage {
    3_* - 4_* { estimate_parasitics -placement }
    5_* { estimate_parasitics -global_routing }
    6_* {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
        }
    }
}

set folder $::env(SLACK_OUT)/timing/func/SS
file mkdir $folder
set table [open $folder/sta.tsv w]
set count 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} continue
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    # the kit's times are in ps, the table's in ns
    puts $table [format "slack\tmax\t%s\tSS\t%.6f\t%s\t%s" $stage [expr {$slack / 1000.0}] $end $start]
    incr count
}
close $table
puts "stage slack: $count endpoints of $stage written to $folder/sta.tsv"
