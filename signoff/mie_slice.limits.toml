# Slice partition, hardened once and placed four times.
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the 27,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the slice's share of the 3% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_128x64 = 1.5

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
