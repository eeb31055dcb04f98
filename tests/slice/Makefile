REPO := $(abspath ../..)
BUILD := $(REPO)/build/slice/bench

RTL := \
  $(REPO)/tb/cells/ICGx1_ASAP7_75t_R.v \
  $(REPO)/rtl/macros/fakeram_256x128.v \
  $(REPO)/rtl/macros/fakeram7_128x64.v \
  $(REPO)/rtl/mie_clock_gate.sv \
  $(REPO)/rtl/mie_sram_256x128.sv \
  $(REPO)/rtl/mie_sram_128x64.sv \
  $(REPO)/rtl/mie_add_carry_save.sv \
  $(REPO)/rtl/mie_add_prefix_tree.sv \
  $(REPO)/rtl/mie_add_prefix.sv \
  $(REPO)/rtl/mie_g_pipeline.sv \
  $(REPO)/rtl/mie_mac_message.sv \
  $(REPO)/rtl/mie_mac.sv \
  $(REPO)/rtl/mie_cb_line.sv \
  $(REPO)/rtl/mie_slice_queue.sv \
  $(REPO)/rtl/mie_slice_fifo.sv \
  $(REPO)/rtl/mie_leaf_line.sv \
  $(REPO)/rtl/mie_leaf_cache.sv \
  $(REPO)/rtl/mie_commit_buffer.sv \
  $(REPO)/rtl/mie_slice.sv

TESTS := basic ordering fill_evict rate latency integrity rebase resign jobs restart random reconfigure \
  fill_fail leaf_fail_overflow resign_range_end key_missing leaf_fail_late leaf_fail_pair leaf_fail_storm

VERILATOR_FLAGS := --binary --timing -j 4 --top-module slice_tb -Wno-fatal -Wno-LATCH -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -O2 --unroll-count 8

.PHONY: run storm_seeds lint selfcheck clean $(TESTS)

# Seeds of leaf_fail_storm, besides its default, on which earlier RTL hung or lost a MAC result.
STORM_SEEDS := 24 66 129 154 206 222 246

run: $(TESTS) storm_seeds

storm_seeds: $(BUILD)/Vslice_tb
	for seed in $(STORM_SEEDS); do $(BUILD)/Vslice_tb +test=leaf_fail_storm +seed=$$seed || exit 1; done

$(TESTS): $(BUILD)/Vslice_tb
	$(BUILD)/Vslice_tb +test=$@

$(BUILD)/Vslice_tb: $(RTL) slice_tb.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD) $(RTL) slice_tb.sv

# A MAC bit flipped on every read answer must fail the bench.
selfcheck: $(BUILD)/Vslice_tb
	! $(BUILD)/Vslice_tb +test=basic +corrupt_mac

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-LATCH -Wno-MULTIDRIVEN -Wno-PINCONNECTEMPTY --top-module mie_slice $(RTL)

clean:
	rm -rf $(BUILD)
