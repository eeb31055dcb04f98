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
report = "$build/signoff/mie_slice/report.json"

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
from = ["u_crossing.request_core_gray", "u_crossing.request_core_up", "u_crossing.request_mc_gray", "u_crossing.request_mc_up",
        "u_crossing.response_core_gray", "u_crossing.response_mc_gray", "u_crossing.accepted_gray",
        "u_crossing.request_pointer[5]", "u_crossing.response_pointer[5]", "u_crossing.u_dn_port.read_pointer[5]"]
reason = "Gray-coded FIFO pointers and accepted-line count, which change one bit per step, and the ready flag of each FIFO end. The netlist names the pointer registers by the nets they drive in the crossing, and synthesis merges each Gray code's top bit with its binary pointer's (equal registers) and the two FIFOs' ready flags of each side"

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

# REGISTERS THAT SYNTHESIS REPLACES
[[retimed]]
registers = ["u_node_cache.victim_index_q", "dnq_tag[7]", "ev_kind[1]", "u_sideband.g_queue[4].u_queue.kind_q",
             "u_sideband.g_queue[4].u_queue.kind_in_q"]
reason = "synthesis removes these registers or ties them: the node cache's downstream tag bit 7 and event kind bit 1 always load 1 (node tags are 1000 and the entry, node events are kinds 2 and 3), so the side band's node queue holds kind bit 1 at 1 too, and a victim index above bit 7 is never read at levels 2 and 3. None of them is reset, so the RTL starts them at any value"
