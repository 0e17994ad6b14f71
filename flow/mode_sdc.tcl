# constraints of one mode as read on the routed block, with the port budgets'
# reference pins resolved

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)
write_sdc $::env(VIEW_OUT)
