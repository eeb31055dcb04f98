REPO := $(abspath ../..)
BUILD := $(REPO)/build/mac/bench
VECTORS := $(REPO)/tests/cases/mac_vectors.txt

RTL := \
  $(REPO)/tb/cells/ICGx1_ASAP7_75t_R.v \
  $(REPO)/rtl/mie_clock_gate.sv \
  $(REPO)/rtl/mie_add_carry_save.sv \
  $(REPO)/rtl/mie_add_prefix_tree.sv \
  $(REPO)/rtl/mie_add_prefix.sv \
  $(REPO)/rtl/mie_g_pipeline.sv \
  $(REPO)/rtl/mie_mac_message.sv \
  $(REPO)/rtl/mie_mac.sv

VERILATOR_FLAGS := --binary --timing -j 4 --top-module mac_tb -Wno-fatal -Wno-LATCH -Wno-UNOPTFLAT -O2

.PHONY: run vectors selfcheck clean

run: $(BUILD)/Vmac_tb
	$(BUILD)/Vmac_tb +vectors=$(VECTORS)

$(BUILD)/Vmac_tb: $(RTL) mac_tb.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD) $(RTL) mac_tb.sv

vectors:
	cd $(REPO) && python3 tests/mac/make_vectors.py > $(VECTORS)

# A changed MAC in the first vector must fail the run.
selfcheck: $(BUILD)/Vmac_tb
	awk 'NR == 2 { last = substr($$0, length($$0)); $$0 = substr($$0, 1, length($$0) - 1) (last == "0" ? "1" : "0") } { print }' $(VECTORS) > $(BUILD)/corrupt_vectors.txt
	! $(BUILD)/Vmac_tb +vectors=$(BUILD)/corrupt_vectors.txt

clean:
	rm -rf $(BUILD)
