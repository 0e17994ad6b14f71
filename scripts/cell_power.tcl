# standard-cell power at TT of one simulated window, with parasitics; the RAMs
# are reported apart
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# typical libraries
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
if {![info exists ::env(RAM_MASTERS)] || $::env(RAM_MASTERS) eq ""} {
    error "RAM_MASTERS is not set"
}
foreach ram $::env(RAM_MASTERS) {
    read_liberty $lib_dir/$ram.lib
}

# routed netlist and its activity
read_verilog $::env(NETLIST)
link_design gme
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation

# design_power gives internal, switching, leakage and total for the design,
# then for the sequential, combinational, clock, macro and pad groups
set power [sta::design_power [sta::cmd_scene]]
set macro [lindex $power 19]
puts [format "cells_mw %.4f" [expr {([lindex $power 3] - $macro) * 1e3}]]
puts [format "sequential_mw %.4f" [expr {[lindex $power 7] * 1e3}]]
puts [format "combinational_mw %.4f" [expr {[lindex $power 11] * 1e3}]]
# the clock group holds the tree's buffers and the clock gates; the gates are
# summed cell by cell and the tree is the rest
set gates 0.0
set gate_count 0
foreach inst [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set gates [expr {$gates + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
    incr gate_count
}
if {!$gate_count} {
    error "no clock gates in the netlist"
}
puts [format "clock_mw %.4f" [expr {[lindex $power 15] * 1e3}]]
puts [format "clock_tree_mw %.4f" [expr {([lindex $power 15] - $gates) * 1e3}]]
puts [format "clock_gates_mw %.4f" [expr {$gates * 1e3}]]
puts [format "rams_mw %.4f" [expr {$macro * 1e3}]]

# the spare cells, used or not, within the groups above
set spares 0.0
foreach inst [get_cells -quiet spare_*] {
    set spares [expr {$spares + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
puts [format "spares_mw %.4f" [expr {$spares * 1e3}]]
