# timing model of the routed block at one corner, with only that corner's
# libraries loaded, so that no other corner's delays reach the model

set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# the timer's settings for the models (the file that VIEW_TIMER_TCL names):
# each input of a gate timed on its own, as the sign-off timer times it
source $::env(VIEW_TIMER_TCL)

# functional mode with the tree built and scan_en held at 0
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name gme_$corner -cell_name gme $::env(VIEW_OUT)/gme_$corner.lib
