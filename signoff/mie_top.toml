include = "signoff/mie_top.limits.toml"
design = "designs/mie_top.json"
patience = 4

# The build folder; make signoff passes its own.
[vars]
build = "build"

[files]
synth = "$build/mie_top/1_synth.v"
odb = "$build/mie_top/final.odb"
gds = "$build/mie_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mie_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mie_top.shift.sdc"]

# HARDENED SLICE
[[macro]]
name = "mie_slice"
lef = "$build/mie_slice/abstract/mie_slice.lef"
gds = "$build/mie_slice/final.gds"
lib = { slow = "$build/mie_slice/abstract/mie_slice_SS.lib", typical = "$build/mie_slice/abstract/mie_slice_TT.lib", fast = "$build/mie_slice/abstract/mie_slice_FF.lib" }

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

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a scan flop after synthesis, and chains 8 and 9 are stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mc_n"]
modes = ["func"]
reason = "both reset pins are asynchronous and pass a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mc_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset directly in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.u_request_pointer.near_gray", "u_crossing.u_request_pointer.near_up",
        "u_crossing.u_response_pointer.near_gray", "u_crossing.u_response_pointer.near_up",
        "u_crossing.u_dn_port.u_request_pointer.near_gray", "u_crossing.u_dn_port.u_request_pointer.near_up",
        "u_crossing.u_dn_port.u_response_pointer.near_gray", "u_crossing.u_dn_port.u_response_pointer.near_up",
        "u_crossing.u_dn_port.accepted_gray"]
reason = "Gray-coded FIFO pointers and accepted-line count, which change one bit per step, and the ready flag of each FIFO end"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "mie_commit_buffer"
text = ["default:     head_ready = 1'b0;"]
reason = "an entry's kind is loaded only with one of the five entry kinds at allocation, so the codes 5 to 7 never occur"

[[coverage.exclude]]
module = "mie_leaf_cache"
text = ["default: engine <= ENGINE_IDLE;", "default: tag_state <= TAG_IDLE;", "default: counter_state <= COUNTER_IDLE;"]
reason = "each state register is reset and loaded only with its own enumerated states, and every state has its own arm"

[[coverage.exclude]]
module = "mie_config"
text = ["default: state_q <= INIT;"]
reason = "the sequence register is reset and loaded only with its seven enumerated states, and every state has its own arm"
