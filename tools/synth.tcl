lassign $argv out_dir file_list sdc by_module
set platform $env(FLOW_HOME)/platforms/asap7
set threads [expr {[info exists env(NUM_CORES)] ? $env(NUM_CORES) : 8}]
set_thread_count $threads

# libraries at ss, 0.63 v, 100 c
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro $env(RAM_MASTERS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# scan flops are swapped in after the floorplan, so plain flops must map to
# DFFHQN*, whose QN matches the scan flop's polarity
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# registers stay as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set files {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $handle
read_rtl -top gme {*}$files

# a count by module keeps the hierarchy and writes no netlist
if {$by_module eq "by_module"} {
    set_keep_hierarchy -all
}

read_sdc -read_dir /opt/signoff $sdc

# slvt counts 20% larger than its twins, which holds it near a fifth of the cells
set_layout_estimate -figures {leak_price 0.2}

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
if {$by_module eq "by_module"} {
    exit 0
}
report_checks -path_count 10 > $out_dir/timing.rpt
write_netlist $out_dir/gme.v

set cells [get_cells *]
set slvt [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]
set share [expr {100.0 * [llength $slvt] / [llength $cells]}]
puts [format "slvt: %d of %d cells, %.1f%%" [llength $slvt] [llength $cells] $share]
if {$share > 32.0} {
    error "slvt above 32% of cells"
}
