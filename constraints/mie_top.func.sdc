# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_mc -period 1250 [get_ports clk_mc]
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
# Functional mode never shifts, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the path, so test_mode is held low.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLOCK CROSSINGS
# Between the clocks only two-flop synchronizers sample: the FIFO pointers, their ready flags and the
# reset copies. Their first stages are bounded to one clk_core period, so that the bits of a Gray
# pointer land within one cycle of each other, and hold is not checked across asynchronous clocks.
# The exceptions name only the other clock, so each first stage's scan input keeps its setup and hold
# checks against the previous flop of its chain, which runs on the first stage's own clock.
set core_first_stages [get_cells -of_objects [all_registers -clock clk_core -clock_pins] -filter "name =~ *first_stage*"]
set mc_first_stages [get_cells -of_objects [all_registers -clock clk_mc -clock_pins] -filter "name =~ *first_stage*"]
set first_stages [get_cells *first_stage*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $mc_first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_mc] -to $core_first_stages
# The same synchronizers take the reset pins, which are asynchronous. A reset pin's budget counts
# from the mean clock arrival at the registers, about 1 ns at SS once the tree is built, and that
# arrival stays in the path when clock latency is ignored: with a bound of one period the release
# missed by 738 ps after the tree (run T10). Two periods bound the path; the release has the
# synchronizer's two stages after it either way.
set_max_delay 2000 -ignore_clock_latency -from [get_ports {rst_core_n rst_mc_n}] -to $first_stages
# Hold has no meaning between asynchronous clocks, and the bounds above cover these paths.
set_false_path -hold -from [get_clocks clk_core] -to $mc_first_stages
set_false_path -hold -from [get_clocks clk_mc] -to $core_first_stages
# Hold has no meaning for an asynchronous reset pin, and the bound above covers these paths.
set_false_path -hold -from [get_ports {rst_core_n rst_mc_n}] -to $first_stages

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set mc [at_mean_arrival clk_mc]

# resets, at the tester's 40% of their own clock, though the bound above governs their paths
set_input_delay {*}$core -max 400 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$mc -max 500 [get_ports rst_mc_n]
set_input_delay {*}$mc -min 0 [get_ports rst_mc_n]

# upstream request and response
set upstream_in [get_ports {up_req_valid up_req_opcode* up_req_tag* up_req_addr* up_req_data* up_req_last up_rsp_ready}]
set upstream_out [get_ports {up_req_ready up_rsp_valid up_rsp_kind* up_rsp_tag* up_rsp_status* up_rsp_data* up_rsp_last}]
set_input_delay {*}$core -max 500 $upstream_in
set_input_delay {*}$core -min 0 $upstream_in
set_output_delay {*}$core -max 500 $upstream_out
set_output_delay {*}$core -min 0 $upstream_out

# downstream request and response
set downstream_in [get_ports {dn_req_ready dn_rsp_valid dn_rsp_tag* dn_rsp_data* dn_rsp_mac* dn_rsp_last}]
set downstream_out [get_ports {dn_req_valid dn_req_write dn_req_tag* dn_req_addr* dn_req_data* dn_req_mac* dn_req_last dn_rsp_ready}]
set_input_delay {*}$mc -max 450 $downstream_in
set_input_delay {*}$mc -min 0 $downstream_in
set_output_delay {*}$mc -max 450 $downstream_out
set_output_delay {*}$mc -min 0 $downstream_out

# side band
set_output_delay {*}$core -max 400 [get_ports sb_*]
set_output_delay {*}$core -min 0 [get_ports sb_*]

# Scan ports keep the tester's 40% of their clock's period in functional mode too. Chain 9 runs
# through the clk_mc registers, every other chain through clk_core. Chains 0 to 7 pass an AND with
# scan_en on each side of the slices, so with scan_en held low their ports carry no timed path here.
set_input_delay {*}$core -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$mc -max 500 [get_ports {scan_in[9]}]
set_input_delay {*}$mc -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$mc -max 500 [get_ports {scan_out[9]}]
set_output_delay {*}$mc -min 0 [get_ports {scan_out[9]}]
