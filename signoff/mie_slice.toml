include = "signoff/mie_slice.limits.toml"
design = "designs/mie_slice.json"

# The build folder; make signoff passes its own.
[vars]
build = "build"

[files]
synth = "$build/mie_slice/1_synth.v"
odb = "$build/mie_slice/final.odb"
gds = "$build/mie_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mie_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mie_slice.shift.sdc"]

# PORT BUDGETS
# The top keeps 600 ps of each cycle for the wire and buffers between a slice pin and its own
# register, and 450 ps for the four ready inputs, which leave a top register with no logic after it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["rst_n", "test_mode", "scan_in*", "slice_id*", "in_*", "dn_accept", "mc_restart"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib"
model = ["rtl/macros/fakeram7_128x64.v"]

# The bench runs the slice inside the top, whose own memories need only their models here.
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after synthesis, and the chains are stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["dn_tag[4]", "dn_tag[7]", "node_tag[4]", "node_tag[5]", "node_tag[6]", "node_tag[7]"]
reason = "a downstream tag is 0, the slice number and a commit buffer entry below 16, and a node tag is a commit buffer entry, so these bits are always 0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass; the port keeps the slice's pins equal to the top's test controls"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "mie_commit_buffer"
text = ["default:     head_ready = 1'b0;"]
reason = "an entry's kind is loaded only with one of the five entry kinds at allocation, so the codes 5 to 7 never occur"

[[coverage.exclude]]
module = "mie_leaf_cache"
text = ["default: engine <= ENGINE_IDLE;", "default: tag_state <= TAG_IDLE;", "default: counter_state <= COUNTER_IDLE;"]
reason = "each state register is reset and loaded only with its own enumerated states, and every state has its own arm"
