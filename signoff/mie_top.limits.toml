# Top level with the four slices as hardened blocks.
kind = "block"
kit = "asap7"
cells = 26000                  # ceiling: twice the 13,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 1.0

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_mc"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_mc"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# PORTS
[[timing.port]]
name = ["up_req_*", "up_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["dn_req_*", "dn_rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Tester timing for scan shift, and any other timed port
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_lines_per_kcycle"      # sustained workload: 4 lines per 14 core cycles
min = 285

[[goal]]
figure = "bench_data_latency_cycles"   # downstream to upstream, no contention
max = 12

[[goal]]
figure = "bench_status_latency_cycles" # last beat in to MAC status out, no contention
max = 58
