# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_mc -period 10000 [get_ports clk_mc]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_mc]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_mc}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs and register files have only a typical view, so their own delays take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]

# TEST CONTROLS
# Shift mode times the chains, so the scan flops' SE pins are held high. The clock gates' SE pins stay
# free on scan_en: the timer passes no clock edge through an ICG whose SE is held at 1, which would
# leave every flop behind a gate untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]
# The tester drives the resets directly in shift mode, so test_mode is held high.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK CROSSINGS
# Between the clocks only two-flop synchronizers sample, and their first stages are bounded to one
# shift period. Chains never cross between the clocks, so the exceptions name only the other clock,
# and each first stage's scan input keeps its setup and hold checks against the previous flop of its
# chain.
set core_first_stages [get_cells -of_objects [all_registers -clock clk_core -clock_pins] -filter "name =~ *first_stage*"]
set mc_first_stages [get_cells -of_objects [all_registers -clock clk_mc -clock_pins] -filter "name =~ *first_stage*"]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to $mc_first_stages
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_mc] -to $core_first_stages
# The reset pins reach the first stages' data inputs too, which shift does not capture, and keep the
# bound that they have in functional mode.
set first_stages [get_cells *first_stage*]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_mc_n}] -to $first_stages
# Hold has no meaning between asynchronous clocks, and the bounds above cover these paths.
set_false_path -hold -from [get_clocks clk_core] -to $mc_first_stages
set_false_path -hold -from [get_clocks clk_mc] -to $core_first_stages
# Hold has no meaning for an asynchronous reset pin, and the bound above covers these paths.
set_false_path -hold -from [get_ports {rst_core_n rst_mc_n}] -to $first_stages

# PORT BUDGETS
# The tester takes 40% of the shift period on each side of every port, against the port's own clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set mc [at_mean_arrival clk_mc]
set tester 4000

set mc_inputs [get_ports {dn_req_ready dn_rsp_valid dn_rsp_tag* dn_rsp_data* dn_rsp_mac* dn_rsp_last scan_in[9]}]
set mc_outputs [get_ports {dn_req_valid dn_req_write dn_req_tag* dn_req_addr* dn_req_data* dn_req_mac* dn_req_last dn_rsp_ready scan_out[9]}]
set core_inputs [get_ports {rst_core_n rst_mc_n up_req_valid up_req_opcode* up_req_tag* up_req_addr* up_req_data* up_req_last up_rsp_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {up_req_ready up_rsp_valid up_rsp_kind* up_rsp_tag* up_rsp_status* up_rsp_data* up_rsp_last sb_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

set_input_delay {*}$mc -max $tester $mc_inputs
set_input_delay {*}$mc -min 0 $mc_inputs
set_output_delay {*}$mc -max $tester $mc_outputs
set_output_delay {*}$mc -min 0 $mc_outputs
set_input_delay {*}$core -max $tester $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $tester $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# scan_en reaches the clock gates of both clocks, so it is timed against each.
set_input_delay {*}$core -max $tester [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$mc -max $tester -add_delay [get_ports scan_en]
set_input_delay {*}$mc -min 0 -add_delay [get_ports scan_en]
