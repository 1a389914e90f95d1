# clocks
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# scan shift
# scan_en and test_mode are held high for the whole shift, so every scan flop takes its scan
# input, every clock gate is open and both resets come straight from their pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the macros have a typical view only, so they carry twice the derate of the cells
set fakeram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $fakeram_cells
set_timing_derate -late -cell_delay 1.10 $fakeram_cells

source /opt/signoff/sdc.tcl

# core ports and chains
set outside [at_mean_arrival core_clk]
set core_inputs [get_ports {key_valid key_data* key_tag* scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {key_ready result_* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# register port and chain
set outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata* scan_in[0]}]
set reg_outputs [get_ports {reg_ack reg_rdata* scan_out[0]}]
set_input_delay {*}$outside -max 3000 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 3000 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# clock domain crossings
# the two clocks come from separate pins with no defined phase in test, and no chain crosses
# between them, so the functional crossings keep their bound of one capturing period
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# no hold check on a synchronized crossing, the bound above replaces it
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the other direction, bounded by one period as above
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# no hold check on a synchronized crossing, the bound above replaces it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# resets
# the zero input delays only give each asynchronous reset pin a launch clock for the timer,
# and the bounds below replace its checks
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] 0 [get_ports reg_rst_n]

# test_mode takes the reset pins past their synchronizers, and the tester holds them inactive
# while it shifts, so each keeps an asynchronous bound of one shift period
set_max_delay $shift_period -ignore_clock_latency -from [get_ports core_rst_n]
# no hold check on an asynchronous pin, the bound above replaces it
set_false_path -hold -from [get_ports core_rst_n]
# register reset, bounded as above
set_max_delay $shift_period -ignore_clock_latency -from [get_ports reg_rst_n]
# no hold check on an asynchronous pin, the bound above replaces it
set_false_path -hold -from [get_ports reg_rst_n]
