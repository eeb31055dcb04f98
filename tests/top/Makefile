REPO := $(abspath ../..)
BUILD := $(REPO)/build/top/bench

RTL := \
  rtl/mie_sync.sv \
  rtl/mie_reset_sync.sv \
  rtl/mie_regfile_64x64.sv \
  rtl/macros/fakeregfile_64x64.v \
  rtl/mie_top_reset.sv \
  rtl/mie_top_read_table.sv \
  rtl/mie_top_event_queue.sv \
  rtl/mie_sideband.sv \
  rtl/mie_config.sv \
  rtl/mie_distributor.sv \
  rtl/mie_slice_bus.sv \
  rtl/mie_response_merge.sv \
  rtl/mie_dn_queue.sv \
  rtl/mie_async_fifo_mem.sv \
  rtl/mie_async_fifo_pointer.sv \
  rtl/mie_dn_port.sv \
  rtl/mie_crossing.sv \
  rtl/mie_top.sv

# The partitions are replaced by stand-ins of the same names.
BENCH := \
  tests/top/top_tb_pkg.sv \
  tests/top/stand_in_slice.sv \
  tests/top/stand_in_node_cache.sv \
  tests/top/top_tb.sv

VERILATOR_FLAGS := --binary --timing -j 4 --top-module top_tb -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -O2

RUNS := \
  "+test=traffic +seed=1 +node_traffic" \
  "+test=latency +seed=2" \
  "+test=core_reset +seed=3 +node_traffic" \
  "+test=mc_reset +seed=4 +node_traffic" \
  "+test=both_resets +seed=5 +node_traffic" \
  "+test=core_reset_sweep +seed=6" \
  "+test=mc_reset_sweep +seed=7" \
  "+test=sideband +seed=8 +events +node_traffic"

.PHONY: run build clean

run: $(BUILD)/Vtop_tb
	@cd $(REPO) && status=0; for args in $(RUNS); do \
	  $(BUILD)/Vtop_tb $$args > $(BUILD)/run.log 2>&1; \
	  result=$$(grep "^BENCH" $(BUILD)/run.log | tail -1); \
	  figure=$$(grep -h FIGURE $(BUILD)/run.log || true); \
	  echo "$$args: $$result $$figure"; \
	  if [ "$$result" != "BENCH PASS" ]; then status=1; grep -m5 "ERROR\|Error" $(BUILD)/run.log; fi; \
	done; exit $$status

build: $(BUILD)/Vtop_tb

$(BUILD)/Vtop_tb: $(addprefix $(REPO)/,$(RTL) $(BENCH))
	mkdir -p $(BUILD)
	cd $(REPO) && verilator $(VERILATOR_FLAGS) -Mdir $(BUILD) $(RTL) $(BENCH)

clean:
	rm -rf $(BUILD)
