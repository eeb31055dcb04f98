# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their own delays take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# TEST CONTROLS
# Shift mode times the chains, so the scan flops' SE pins are held high. The clock gates' SE pins stay
# free on scan_en: the timer passes no clock edge through an ICG whose SE is held at 1, which would
# leave every flop behind a gate untimed.
set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*" *] -filter "name == SE"]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# The tester takes 40% of the shift period on each side of every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set tester 4000

set_input_delay {*}$core -max $tester [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max $tester [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
