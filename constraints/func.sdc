create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift is off, and the test clock multiplexer passes reg_clk to the
# register port
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
set core_edge [at_mean_arrival clk]

# west edge requests
set west_in [get_ports {req_valid req_data[*]}]
set west_out [get_ports req_ready]
set_input_delay {*}$core_edge -max 400 $west_in
set_input_delay {*}$core_edge -min 0 $west_in
set_output_delay {*}$core_edge -max 400 $west_out
set_output_delay {*}$core_edge -min 0 $west_out

# east edge texels
set east_in [get_ports tex_ready]
set east_out [get_ports {tex_valid tex_data[*] tex_weight[*] tex_lanes[*] tex_last}]
set_input_delay {*}$core_edge -max 450 $east_in
set_input_delay {*}$core_edge -min 0 $east_in
set_output_delay {*}$core_edge -max 450 $east_out
set_output_delay {*}$core_edge -min 0 $east_out

# north edge l2 requests and fills
set north_in [get_ports {l2_req_ready l2_fill_valid l2_fill_id[*] l2_fill_data[*]}]
set north_out [get_ports {l2_req_valid l2_req_line[*] l2_req_id[*] l2_fill_ready}]
set_input_delay {*}$core_edge -max 550 $north_in
set_input_delay {*}$core_edge -min 0 $north_in
set_output_delay {*}$core_edge -max 550 $north_out
set_output_delay {*}$core_edge -min 0 $north_out

# south edge scan ports
set scan_budget [expr {0.5 * 1000}]
set_input_delay {*}$core_edge -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]

# south edge register port
set port_edge [at_mean_arrival reg_clk]
set port_budget [expr {0.45 * 5000}]
set port_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set port_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$port_edge -max $port_budget $port_in
set_input_delay {*}$port_edge -min 0 $port_in
set_output_delay {*}$port_edge -max $port_budget $port_out
set_output_delay {*}$port_edge -min 0 $port_out

# clock crossings
# clk and reg_clk are asynchronous. Every crossing goes through the register
# port handshake and its two-flop synchronizers, so the data path is bounded
# to one core period and its hold check has no meaning.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# asynchronous resets
# rst_n and reg_rst_n come without a clock and enter only the reset
# synchronizers, so they are bounded to one core period without a hold check.
set reset_ports [get_ports {rst_n reg_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
