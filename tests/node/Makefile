REPO := $(abspath ../..)
BUILD := $(REPO)/build/node/bench

RTL := \
  $(REPO)/rtl/macros/fakeram_256x128.v \
  $(REPO)/rtl/macros/fakeram7_256x32.v \
  $(REPO)/tb/cells/ICGx1_ASAP7_75t_R.v \
  $(REPO)/rtl/mie_clock_gate.sv \
  $(REPO)/rtl/mie_sram_256x128.sv \
  $(REPO)/rtl/mie_sram_256x32.sv \
  $(REPO)/rtl/mie_add_prefix_tree.sv \
  $(REPO)/rtl/mie_add_prefix.sv \
  $(REPO)/rtl/mie_node_adder.sv \
  $(REPO)/rtl/mie_node_roots.sv \
  $(REPO)/rtl/mie_node_queue.sv \
  $(REPO)/rtl/mie_node_line.sv \
  $(REPO)/rtl/mie_node_cache.sv

TESTS := zero walk fail overflow upper restart invalidate

VERILATOR_FLAGS := --binary --timing -j 4 --top-module node_tb -Wno-fatal -Wno-LATCH -Wno-UNOPTFLAT -Wno-WIDTH -O2

.PHONY: run lint selfcheck clean $(TESTS)

run: $(TESTS)

$(TESTS): $(BUILD)/Vnode_tb
	$(BUILD)/Vnode_tb +test=$@ > $(BUILD)/$@.log
	grep -E '^(PASS|FAIL)' $(BUILD)/$@.log
	grep -q '^PASS' $(BUILD)/$@.log

$(BUILD)/Vnode_tb: $(RTL) node_tb.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD) $(RTL) node_tb.sv

# One wrong MAC from the slice model must fail the run.
selfcheck: $(BUILD)/Vnode_tb
	! $(BUILD)/Vnode_tb +test=walk +corrupt_job=500 | tee $(BUILD)/selfcheck.log | grep -q '^PASS'
	grep -q '^FAIL' $(BUILD)/selfcheck.log

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-LATCH -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module mie_node_cache $(RTL)

clean:
	rm -rf $(BUILD)
