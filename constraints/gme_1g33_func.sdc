# times in ps, capacitance in ff

# clk at 1.33 ghz: the 1.33 GHz speed grade (level gme_1g33). Everything else is
# constraints/gme_func.sdc, the 1.1 GHz part's, line for line.
create_clock -name clk -period 752 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ocv
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the rams have a typical view only, so they get 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# scan shift is off in the functional mode. The flow sets SCAN_EN_FREE to
# leave scan_en free, so that the chains get hold repair.
if {![info exists ::env(SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# reset, registered at the port like the pixel stream beside it
set_input_delay {*}$outside -max 360 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# pixel stream
set pixel_inputs [get_ports {s_axis_pix_tdata* s_axis_pix_tvalid s_axis_pix_tuser* s_axis_pix_tlast}]
set_input_delay {*}$outside -max 360 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs

# frame-store read port
set fetch_inputs [get_ports {m_axi_fs_arready m_axi_fs_rdata* m_axi_fs_rresp* m_axi_fs_rlast m_axi_fs_rvalid}]
set fetch_outputs [get_ports {m_axi_fs_araddr* m_axi_fs_arlen* m_axi_fs_arsize* m_axi_fs_arburst* m_axi_fs_arvalid m_axi_fs_rready}]
set_input_delay {*}$outside -max 450 $fetch_inputs
set_input_delay {*}$outside -min 0 $fetch_inputs
set_output_delay {*}$outside -max 450 $fetch_outputs
set_output_delay {*}$outside -min 0 $fetch_outputs

# match stream
set match_inputs [get_ports m_axis_match_tready]
set match_outputs [get_ports {m_axis_match_tdata* m_axis_match_tvalid m_axis_match_tlast}]
set_input_delay {*}$outside -max 410 $match_inputs
set_input_delay {*}$outside -min 0 $match_inputs
set_output_delay {*}$outside -max 410 $match_outputs
set_output_delay {*}$outside -min 0 $match_outputs

# scan, on the west edge beside the pixel stream
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$outside -max 360 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# Where the flow leaves scan_en free, it gets the shift mode's budget. It is
# static in this mode and changes only on the tester's 250 MHz shift clock with
# 1000 ps of input delay, so four periods here (3008 ps) are shorter than the
# 4000 ps that it really has. Hold stays on the launching edge.
if {[info exists ::env(SCAN_EN_FREE)]} {
    set_input_delay {*}$outside -max 1000 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
    set_multicycle_path -setup 4 -from [get_ports scan_en]
    set_multicycle_path -hold 3 -from [get_ports scan_en]
}
set_output_delay {*}$outside -max 360 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
