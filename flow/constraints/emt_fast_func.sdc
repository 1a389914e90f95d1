# clocks
set core_period 833
set reg_period 5000

create_clock -name core_clk -period $core_period [get_ports core_clk]
# the locked 27.3 ps of the 909 ps base, not 3% of this period (25.0 ps)
set_clock_uncertainty -setup 27.3 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode
# scan_en and test_mode are tied low in operation, so scan muxes and clock gates take their
# functional inputs and both resets come from their synchronizers
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# key and result ports
# the parser and action stage take 40% and 45% of the period outside the block, rounded up
# to 0.1 ps (333.2 ps and 374.9 ps at 833 ps), so the budget inside is never larger than asked
set key_delay [expr {ceil(4.0 * $core_period) / 10.0}]
set result_delay [expr {ceil(4.5 * $core_period) / 10.0}]
set outside [at_mean_arrival core_clk]
set key_inputs [get_ports {key_valid key_data* key_tag*}]
set_input_delay {*}$outside -max $key_delay $key_inputs
set_input_delay {*}$outside -min 0 $key_inputs
set_output_delay {*}$outside -max $key_delay [get_ports key_ready]
set_output_delay {*}$outside -min 0 [get_ports key_ready]
set_output_delay {*}$outside -max $result_delay [get_ports result_*]
set_output_delay {*}$outside -min 0 [get_ports result_*]

# core scan chains
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max $key_delay $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $key_delay $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# register port
set outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 2500 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 2500 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# register scan chain
set_input_delay {*}$outside -max 2500 [get_ports {scan_in[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$outside -max 2500 [get_ports {scan_out[0]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0]}]

# clock domain crossings
# request and completion levels cross through two-flop synchronizers, and their words are held
# while the level is up. The capture side loads the words two edges after the first stage samples
# the level, so a bound of one capturing period lets the words settle a full period early.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# no hold check on a synchronized crossing, the bound above replaces it
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# completion level and words into the register side, bounded by one reg_clk period as above
set_max_delay $reg_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# no hold check on a synchronized crossing, the bound above replaces it
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# resets
# the zero input delays only give each asynchronous reset pin a launch clock for the timer,
# and the bounds below replace its checks
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] 0 [get_ports reg_rst_n]

# each reset pin feeds only the first stage of its synchronizer, and one period of the domain's
# clock from the pin keeps the assertion within three edges of that clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# no hold check on an asynchronous pin, the bound above replaces it
set_false_path -hold -from [get_ports core_rst_n]
# register reset, bounded by one reg_clk period as above
set_max_delay $reg_period -ignore_clock_latency -from [get_ports reg_rst_n]
# no hold check on an asynchronous pin, the bound above replaces it
set_false_path -hold -from [get_ports reg_rst_n]
