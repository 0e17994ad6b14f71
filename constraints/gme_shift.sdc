# times in ps, capacitance in ff

# clk at the 250 mhz shift rate
create_clock -name clk -period 4000 [get_ports clk]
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
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# scan shift is on in this mode
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan chains, from and to the tester
set_input_delay {*}$outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, held by the tester at its own 1000 ps budget, which also
# covers the capture cycle at this clock
set other_inputs [get_ports {rst_n s_axis_pix_* m_axi_fs_arready m_axi_fs_rdata* m_axi_fs_rresp* m_axi_fs_rlast m_axi_fs_rvalid m_axis_match_tready}]
set other_outputs [get_ports {m_axi_fs_araddr* m_axi_fs_arlen* m_axi_fs_arsize* m_axi_fs_arburst* m_axi_fs_arvalid m_axi_fs_rready m_axis_match_tdata* m_axis_match_tvalid m_axis_match_tlast}]
set_input_delay {*}$outside -max 1000 $other_inputs
set_input_delay {*}$outside -min 0 $other_inputs
set_output_delay {*}$outside -max 1000 $other_outputs
set_output_delay {*}$outside -min 0 $other_outputs
