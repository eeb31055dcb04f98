# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their own delays take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# TEST CONTROLS
# Functional mode never shifts, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every slice port has a register behind it. The top keeps 600 ps of each cycle for the wire and
# buffers between a slice pin and its own register, and the slice gets the other 400 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set outside 600
# The four ready inputs (dn_ready, rsp_ready, node_ready, event_ready) leave a top register with no
# logic after it (the downstream queue, the response merge, the node cache's request queues and the
# side band's event queues), so the top needs only its clock-to-output and the wire, and keeps 450 ps.
# In the slice each of them reaches a clock-gate enable or a queue's write enables: with 400 ps they
# missed setup by up to 33 ps at global routing (run S10), and rsp_ready left hold repair no room.
set ready_outside 450

# reset, slice number, scan
set_input_delay {*}$core -max $outside [get_ports {rst_n slice_id* scan_in* test_mode}]
set_input_delay {*}$core -min 0 [get_ports {rst_n slice_id* scan_in* test_mode}]
set_output_delay {*}$core -max $outside [get_ports {scan_out* idle}]
set_output_delay {*}$core -min 0 [get_ports {scan_out* idle}]

# input bus
set_input_delay {*}$core -max $outside [get_ports in_*]
set_input_delay {*}$core -min 0 [get_ports in_*]
set_output_delay {*}$core -max $outside [get_ports {req_credit job_credit}]
set_output_delay {*}$core -min 0 [get_ports {req_credit job_credit}]

# downstream request bus
set_input_delay {*}$core -max $ready_outside [get_ports dn_ready]
set_input_delay {*}$core -min 0 [get_ports dn_ready]
set_input_delay {*}$core -max $outside [get_ports {dn_accept mc_restart}]
set_input_delay {*}$core -min 0 [get_ports {dn_accept mc_restart}]
set_output_delay {*}$core -max $outside [get_ports {dn_valid dn_write dn_tag* dn_addr* dn_mac* dn_data* dn_last dn_forward dn_up_tag*}]
set_output_delay {*}$core -min 0 [get_ports {dn_valid dn_write dn_tag* dn_addr* dn_mac* dn_data* dn_last dn_forward dn_up_tag*}]

# responses, node requests, jobs, events
set_input_delay {*}$core -max $ready_outside [get_ports {rsp_ready node_ready event_ready}]
set_input_delay {*}$core -min 0 [get_ports {rsp_ready node_ready event_ready}]
set_output_delay {*}$core -max $outside [get_ports {rsp_valid rsp_kind* rsp_tag* rsp_status* node_valid node_op* node_index* node_tag* job_done job_id* job_mac* event_valid event_kind* event_addr*}]
set_output_delay {*}$core -min 0 [get_ports {rsp_valid rsp_kind* rsp_tag* rsp_status* node_valid node_op* node_index* node_tag* job_done job_id* job_mac* event_valid event_kind* event_addr*}]
