create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift selects clk for the register port through the test clock
# multiplexer, so every flop shifts on clk and reg_clk is no clock here
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they get twice the cell derate
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_32x46 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set shift_edge [at_mean_arrival clk]
set shift_budget [expr {0.4 * 10000}]

# scan chains
set_input_delay {*}$shift_edge -max $shift_budget [get_ports {scan_in[*]}]
set_input_delay {*}$shift_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$shift_edge -max $shift_budget [get_ports {scan_out[*]}]
set_output_delay {*}$shift_edge -min 0 [get_ports {scan_out[*]}]

# functional ports
set held_in [get_ports {req_valid req_data[*] tex_ready l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set held_out [get_ports {req_ready tex_valid tex_data[*] tex_weight[*] tex_lanes[*] tex_last l2_req_valid l2_req_line[*] l2_req_id[*] l2_fill_ready reg_ack reg_rdata[*]}]
set_input_delay {*}$shift_edge -max $shift_budget $held_in
set_input_delay {*}$shift_edge -min 0 $held_in
set_output_delay {*}$shift_edge -max $shift_budget $held_out
set_output_delay {*}$shift_edge -min 0 $held_out

# asynchronous resets
# rst_n and reg_rst_n come without a clock and enter only the reset
# synchronizers, so they are bounded to one core period without a hold check.
set reset_ports [get_ports {rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
