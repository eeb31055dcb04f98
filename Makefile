SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build
DESIGNS ?= designs
NUM_THREADS ?= 4
# Detailed routing runs on a thread count of its own for each level, which its key records, since its
# result depends on the count. The top routes after its slices are done, with the machine to itself.
ROUTE_THREADS ?= 8
mie_slice_ROUTE_THREADS ?= $(ROUTE_THREADS)
mie_top_ROUTE_THREADS ?= 12
FLAVOURS ?= L R SL

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
export NUM_THREADS FLAVOURS

LEVELS := mie_slice mie_top

mie_slice_BLOCKS :=
mie_top_BLOCKS := mie_slice

# The stage whose routed database the threshold trim reads: the top's last ECO round is followed by a
# routing repair (flow/8_reroute.tcl), with its own bound on the router's iterations.
mie_slice_ROUTED := 8_eco
mie_top_ROUTED := 8_reroute
REROUTE_ITERATIONS ?= 32

KIT_SCRIPTS := flow/kit.tcl flow/common.tcl
OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -c

KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_128x64 fakeram7_256x32 fakeregfile_64x64,$(KIT)/lef/$(macro).lef)
KIT_GDS := $(foreach flavour,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PYTHON_EXE ?= python3

# A level's hardened blocks: the LEF shapes its floorplan, the Liberty views its timing from the
# clock tree on, and the GDS its stream. BLOCK_BUILD names another build folder whose blocks are taken
# as they stand, without rules to rebuild them, so that a top can start on a block that is still being
# rebuilt elsewhere; by default the blocks come from BUILD.
BLOCK_BUILD ?= $(BUILD)
block_lefs = $(foreach block,$($(1)_BLOCKS),$(BLOCK_BUILD)/$(block)/abstract/$(block).lef)
block_libs = $(foreach block,$($(1)_BLOCKS),$(foreach corner,SS TT FF,$(BLOCK_BUILD)/$(block)/abstract/$(block)_$(corner).lib))
block_gds = $(foreach block,$($(1)_BLOCKS),$(BLOCK_BUILD)/$(block)/final.gds)

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json 2>/dev/null)

.PHONY: all place abstract images test signoff model clean FORCE
all: place

# STAGES
# Each stage has a key file that hashes its scripts, settings and the previous stage's key. The key is
# rewritten only when that content changes, so a stage reruns exactly when its inputs change. The
# floorplan hashes the netlist itself, since a hardened block's internals are in the top's sources but
# not in its netlist.
define level_rules
$(1)_OUT := $(BUILD)/$(1)
$(1)_ENV := DESIGN=$(1) OUT=$$($(1)_OUT) BLOCKS="$$($(1)_BLOCKS)" BLOCK_VIEWS=$(BLOCK_BUILD)/mie_slice/abstract

$$($(1)_OUT)/keys/1_synth.key: FORCE
	@scripts/content_key $$@ "$(FLAVOURS)" $(DESIGNS)/$(1).json $$(call design_files,$(1)) flow/1_synth.tcl flow/kit.tcl

$$($(1)_OUT)/keys/2_floorplan.key: $$($(1)_OUT)/1_synth.v $$(call block_lefs,$(1)) FORCE
	@scripts/content_key $$@ "$$($(1)_BLOCKS)" $$(filter-out FORCE,$$^) $(KIT_SCRIPTS) flow/2_floorplan.tcl flow/floorplan_$(1).tcl $(wildcard flow/$(1).south_pins)

$$($(1)_OUT)/keys/3_pdn.key: $$($(1)_OUT)/keys/2_floorplan.key FORCE
	@scripts/content_key $$@ "" $$< $(KIT_SCRIPTS) flow/3_pdn.tcl flow/pdn_$(1).tcl

$$($(1)_OUT)/keys/4_scan.key: $$($(1)_OUT)/keys/3_pdn.key FORCE
	@scripts/content_key $$@ "" $$< $(KIT_SCRIPTS) flow/4_scan.tcl

$$($(1)_OUT)/keys/5_place.key: $$($(1)_OUT)/keys/4_scan.key FORCE
	@scripts/content_key $$@ "" $$< $(KIT_SCRIPTS) flow/5_place.tcl constraints/$(1).func.sdc

$$($(1)_OUT)/keys/6_cts.key: $$($(1)_OUT)/keys/5_place.key $$(call block_libs,$(1)) FORCE
	@scripts/content_key $$@ "" $$(filter-out FORCE,$$^) $(KIT_SCRIPTS) flow/6_cts.tcl flow/partition.tcl flow/scan_order.tcl constraints/$(1).func.sdc $(wildcard flow/cts_$(1).tcl)

$$($(1)_OUT)/keys/7_grt.key: $$($(1)_OUT)/keys/6_cts.key FORCE
	@scripts/content_key $$@ "" $$< $(KIT_SCRIPTS) flow/7_grt.tcl flow/repair.tcl flow/partition.tcl flow/wire_rc.tcl constraints/$(1).shift.sdc $(wildcard flow/grt_$(1).tcl)

$$($(1)_OUT)/keys/8_route.key: $$($(1)_OUT)/keys/7_grt.key FORCE
	@scripts/content_key $$@ "$($(1)_ROUTE_THREADS)" $$< $(KIT_SCRIPTS) flow/8_route.tcl flow/routing.tcl

$$($(1)_OUT)/keys/8_eco.key: $$($(1)_OUT)/keys/8_route.key FORCE
	@scripts/content_key $$@ "$($(1)_ROUTE_THREADS)" $$< $(KIT_SCRIPTS) flow/8_eco.tcl flow/repair.tcl flow/wire_rc.tcl flow/routing.tcl scripts/route_attempts constraints/$(1).func.sdc constraints/$(1).shift.sdc $(wildcard flow/grt_$(1).tcl)

$$($(1)_OUT)/keys/8_reroute.key: $$($(1)_OUT)/keys/8_eco.key FORCE
	@scripts/content_key $$@ "$($(1)_ROUTE_THREADS) $(REROUTE_ITERATIONS)" $$< $(KIT_SCRIPTS) flow/8_reroute.tcl flow/routing.tcl

$$($(1)_OUT)/keys/8_fix.key: $$($(1)_OUT)/keys/$($(1)_ROUTED).key FORCE
	@scripts/content_key $$@ "$($(1)_ROUTE_THREADS)" $$< $(KIT_SCRIPTS) flow/8_fix.tcl flow/repair.tcl flow/wire_rc.tcl flow/routing.tcl scripts/route_attempts constraints/$(1).func.sdc $(wildcard flow/grt_$(1).tcl)

$$($(1)_OUT)/keys/8_trim.key: $$($(1)_OUT)/keys/8_fix.key FORCE
	@scripts/content_key $$@ "" $$< $(KIT_SCRIPTS) flow/8_trim.tcl constraints/$(1).func.sdc

$$($(1)_OUT)/keys/9_final.key: $$($(1)_OUT)/keys/8_trim.key $$(call block_gds,$(1)) FORCE
	@scripts/content_key $$@ "" $$(filter-out FORCE,$$^) $(KIT_SCRIPTS) flow/9_final.tcl scripts/stream_gds.py

$$($(1)_OUT)/keys/abstract.key: $$($(1)_OUT)/keys/9_final.key FORCE
	@scripts/content_key $$@ "" $$< $(KIT_SCRIPTS) flow/abstract.tcl constraints/$(1).func.sdc

$$($(1)_OUT)/1_synth.v: $$($(1)_OUT)/keys/1_synth.key
	$$(call run,$(1),1_synth,$$($(1)_ENV) PERIOD_PS=1000 RTL_FILES="$$(call design_files,$(1))" $(YOSYS) flow/1_synth.tcl)

# The netlist and the blocks' LEF count by content, through the key: a synthesis run again for a
# change in a hardened block's RTL writes the same netlist with a new date.
$$($(1)_OUT)/2_floorplan.odb: $$($(1)_OUT)/keys/2_floorplan.key | $$($(1)_OUT)/1_synth.v $$(call block_lefs,$(1))
	$$(call run,$(1),2_floorplan,$$($(1)_ENV) $(OPENROAD) flow/2_floorplan.tcl)

$$($(1)_OUT)/3_pdn.odb: $$($(1)_OUT)/keys/3_pdn.key $$($(1)_OUT)/2_floorplan.odb
	$$(call run,$(1),3_pdn,$$($(1)_ENV) $(OPENROAD) flow/3_pdn.tcl)

$$($(1)_OUT)/4_scan.odb: $$($(1)_OUT)/keys/4_scan.key $$($(1)_OUT)/3_pdn.odb
	$$(call run,$(1),4_scan,$$($(1)_ENV) $(OPENROAD) flow/4_scan.tcl)

$$($(1)_OUT)/5_place.odb: $$($(1)_OUT)/keys/5_place.key $$($(1)_OUT)/4_scan.odb
	$$(call run,$(1),5_place,$$($(1)_ENV) $(OPENROAD) flow/5_place.tcl)

$$($(1)_OUT)/6_cts.odb: $$($(1)_OUT)/keys/6_cts.key $$($(1)_OUT)/5_place.odb
	$$(call run,$(1),6_cts,$$($(1)_ENV) $(OPENROAD) flow/6_cts.tcl)

$$($(1)_OUT)/7_grt.odb: $$($(1)_OUT)/keys/7_grt.key $$($(1)_OUT)/6_cts.odb
	$$(call run,$(1),7_grt,$$($(1)_ENV) $(OPENROAD) flow/7_grt.tcl)
	$$(if $$(filter mie_top,$(1)),$$(call run,$(1),7_grt_repair,$$($(1)_ENV) GRT_RESUME=1 $(OPENROAD) flow/7_grt.tcl))

$$($(1)_OUT)/8_route.odb: $$($(1)_OUT)/keys/8_route.key $$($(1)_OUT)/7_grt.odb
	$$(call run,$(1),8_route,$$($(1)_ENV) NUM_THREADS=$($(1)_ROUTE_THREADS) $(OPENROAD) flow/8_route.tcl)

# Two ECO rounds, each a target of its own, so that a build stopped in the second round resumes
# there. Each round extracts in one session and repairs and routes in another, which runs again
# while the router stops on a pin without access (scripts/route_attempts).
$$($(1)_OUT)/8_eco_1.odb: $$($(1)_OUT)/keys/8_eco.key $$($(1)_OUT)/8_route.odb
	$$(call run,$(1),8_eco_1_extract,$$($(1)_ENV) ECO=extract ECO_FROM=8_route ECO_TO=8_eco_1 $(OPENROAD) flow/8_eco.tcl)
	$$(call run,$(1),8_eco_1,scripts/route_attempts $$($(1)_OUT)/reports/8_eco_1_drc.no_access env $$($(1)_ENV) NUM_THREADS=$($(1)_ROUTE_THREADS) ECO=repair ECO_FROM=8_route ECO_TO=8_eco_1 $(OPENROAD) flow/8_eco.tcl)

$$($(1)_OUT)/8_eco.odb: $$($(1)_OUT)/keys/8_eco.key $$($(1)_OUT)/8_eco_1.odb
	$$(call run,$(1),8_eco_2_extract,$$($(1)_ENV) ECO=extract ECO_FROM=8_eco_1 ECO_TO=8_eco $(OPENROAD) flow/8_eco.tcl)
	$$(call run,$(1),8_eco_2,scripts/route_attempts $$($(1)_OUT)/reports/8_eco_drc.no_access env $$($(1)_ENV) NUM_THREADS=$($(1)_ROUTE_THREADS) ECO=repair ECO_FROM=8_eco_1 ECO_TO=8_eco $(OPENROAD) flow/8_eco.tcl)

$$($(1)_OUT)/8_reroute.odb: $$($(1)_OUT)/keys/8_reroute.key $$($(1)_OUT)/8_eco.odb
	$$(call run,$(1),8_reroute,$$($(1)_ENV) NUM_THREADS=$($(1)_ROUTE_THREADS) REROUTE_FROM=8_eco REROUTE_TO=8_reroute REROUTE_ITERATIONS=$(REROUTE_ITERATIONS) $(OPENROAD) flow/8_reroute.tcl)

# The last fixes edit only the cells they name and route only the nets those edits touch. They are
# chosen on the routed extraction in one session and made in another, as the trim's swaps are.
$$($(1)_OUT)/8_fix.odb: $$($(1)_OUT)/keys/8_fix.key $$($(1)_OUT)/$($(1)_ROUTED).odb
	$$(call run,$(1),8_fix_choose,$$($(1)_ENV) FIX=choose FIX_FROM=$($(1)_ROUTED) FIX_TO=8_fix $(OPENROAD) flow/8_fix.tcl)
	$$(call run,$(1),8_fix_apply,scripts/route_attempts $$($(1)_OUT)/reports/8_fix_drc.no_access env $$($(1)_ENV) NUM_THREADS=$($(1)_ROUTE_THREADS) FIX=apply FIX_FROM=$($(1)_ROUTED) FIX_TO=8_fix $(OPENROAD) flow/8_fix.tcl)

# The threshold trim chooses its swaps on the routed extraction in one session and applies them in
# another, since extraction drops the router's patches from the database in memory.
$$($(1)_OUT)/8_trim.odb: $$($(1)_OUT)/keys/8_trim.key $$($(1)_OUT)/8_fix.odb
	$$(call run,$(1),8_trim_choose,$$($(1)_ENV) TRIM=choose TRIM_FROM=8_fix TRIM_TO=8_trim $(OPENROAD) flow/8_trim.tcl)
	$$(call run,$(1),8_trim_apply,$$($(1)_ENV) TRIM=apply TRIM_FROM=8_fix TRIM_TO=8_trim $(OPENROAD) flow/8_trim.tcl)

$$($(1)_OUT)/final.gds: $$($(1)_OUT)/keys/9_final.key $$($(1)_OUT)/8_trim.odb
	$$(call run,$(1),9_final,$$($(1)_ENV) $(OPENROAD) flow/9_final.tcl)
	$$(call run,$(1),9_gds,$(PYTHON_EXE) scripts/stream_gds.py --tech $(KIT)/KLayout/asap7.lyt --def $$($(1)_OUT)/final.def \
	  --top $(1) --out $$($(1)_OUT)/final.gds --lef $(KIT_LEFS) $$(call block_lefs,$(1)) --cells $(KIT_GDS) \
	  --block $$(call block_gds,$(1)) --allow-empty 'fakeram.*|fakeregfile.*')

# A block's views are written one corner a session: with several corners loaded, the fast view
# would take the slow clock-to-output.
$$($(1)_OUT)/abstract/$(1).lef: $$($(1)_OUT)/keys/abstract.key $$($(1)_OUT)/final.gds
	$$(call run,$(1),abstract_SS,$$($(1)_ENV) CORNER=SS $(OPENROAD) flow/abstract.tcl)
	$$(call run,$(1),abstract_TT,$$($(1)_ENV) CORNER=TT $(OPENROAD) flow/abstract.tcl)
	$$(call run,$(1),abstract_FF,$$($(1)_ENV) CORNER=FF $(OPENROAD) flow/abstract.tcl)

$$(foreach corner,SS TT FF,$$($(1)_OUT)/abstract/$(1)_$$(corner).lib): $$($(1)_OUT)/abstract/$(1).lef

.PHONY: $(addsuffix -$(1),synth floorplan pdn scan place cts grt route eco reroute fix trim final abstract images)
synth-$(1): $$($(1)_OUT)/1_synth.v
floorplan-$(1): $$($(1)_OUT)/2_floorplan.odb
pdn-$(1): $$($(1)_OUT)/3_pdn.odb
scan-$(1): $$($(1)_OUT)/4_scan.odb
place-$(1): $$($(1)_OUT)/5_place.odb
cts-$(1): $$($(1)_OUT)/6_cts.odb
grt-$(1): $$($(1)_OUT)/7_grt.odb
route-$(1): $$($(1)_OUT)/8_route.odb
eco-$(1): $$($(1)_OUT)/8_eco.odb
reroute-$(1): $$($(1)_OUT)/8_reroute.odb
fix-$(1): $$($(1)_OUT)/8_fix.odb
trim-$(1): $$($(1)_OUT)/8_trim.odb
final-$(1): $$($(1)_OUT)/final.gds
abstract-$(1): $$($(1)_OUT)/abstract/$(1).lef
images-$(1): $$($(1)_OUT)/5_place.odb
	$$(call run,$(1),images,scripts/layout_image $$< $$($(1)_OUT)/5_place.png $$(call block_lefs,$(1)))
endef

# A stage logs to OUT/logs and records its wall time in OUT/reports/runtime.txt.
define run
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1) $(2)"
	@start=$$(date +%s); \
	if ! $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	  tail -n 30 $(BUILD)/$(1)/logs/$(2).log; echo "$(1) $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; \
	fi; \
	touch $(BUILD)/$(1)/reports/runtime.txt; \
	sed -i "/^$(2) /d" $(BUILD)/$(1)/reports/runtime.txt; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/reports/runtime.txt
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# CHECKS
# The floorplan check must catch each fault that scripts/floorplan_faults.tcl plants in a copy of
# the placed slice.
FLOORPLAN_FAULTS := utilization keep_out/macro_halo keep_out/reserved_M6 keep_out/supply_on_reserved_M6 padding pin_sides \
  macro_orientation macro_placement routing_layers/signal routing_layers/clock routing_layers/pins \
  scan/every_flop scan/enable scan/chain_0 scan/coverage

# The flow itself must stop on each fault that scripts/flow_faults.tcl plants in the placed slice.
FLOW_FAULTS := unmatched_constraint unconstrained_endpoint illegal_macro unconnected_supply

.PHONY: check-floorplan check-floorplan-faults check-flow-faults
check-floorplan: $(mie_slice_OUT)/5_place.odb
	scripts/check_floorplan mie_slice $<

check-floorplan-faults: $(mie_slice_OUT)/5_place.odb
	@mkdir -p $(mie_slice_OUT)/faults
	@printf '%s\n' $(FLOORPLAN_FAULTS) | xargs -P $(NUM_THREADS) -I{} sh -c 'scripts/floorplan_fault mie_slice $< {} $(mie_slice_OUT)/faults'

check-flow-faults: $(mie_slice_OUT)/5_place.odb
	@for fault in $(FLOW_FAULTS); do \
	  $(mie_slice_ENV) FAULT=$$fault $(OPENROAD) scripts/flow_faults.tcl 2>&1 | grep -E "^(caught|missed) " || exit 1; \
	done

place: place-mie_slice place-mie_top
abstract: abstract-mie_slice
images: images-mie_slice images-mie_top

FORCE:

test:
	scripts/run_tests

# SIMULATIONS
# The scan shift runs on each level's final netlist, the top's with the slice's inside it. The reset
# simulation runs on the RTL and on both synthesized netlists.
SCAN_SHIFT_FAULTS := broken_link scan_enable report_count missing_netlist
.PHONY: scan-shift-mie_slice scan-shift-mie_top reset-sim-rtl reset-sim-netlist check-simulation-faults

scan-shift-mie_slice: $(mie_slice_OUT)/final.gds
	OUT=$(BUILD)/scan_shift scripts/scan_shift -r $(mie_slice_OUT)/reports/5_place.rpt mie_slice $(mie_slice_OUT)/final.v

scan-shift-mie_top: $(mie_top_OUT)/final.gds $(mie_slice_OUT)/final.gds
	OUT=$(BUILD)/scan_shift scripts/scan_shift -r $(mie_top_OUT)/reports/5_place.rpt -s $(mie_slice_OUT)/reports/5_place.rpt \
	  mie_top $(mie_top_OUT)/final.v $(mie_slice_OUT)/final.v

reset-sim-rtl:
	OUT=$(BUILD)/reset_sim scripts/reset_sim

reset-sim-netlist: $(mie_top_OUT)/1_synth.v $(mie_slice_OUT)/1_synth.v
	OUT=$(BUILD)/reset_sim scripts/reset_sim $^

check-simulation-faults: $(mie_slice_OUT)/final.gds
	@for fault in $(SCAN_SHIFT_FAULTS); do \
	  OUT=$(BUILD)/scan_shift_fault scripts/scan_shift_fault $$fault $(mie_slice_OUT)/final.v $(mie_slice_OUT)/reports/5_place.rpt || exit 1; \
	done
	OUT=$(BUILD)/reset_sim scripts/reset_sim --fault

# LAYOUT RULES AND FLAT TIMING
# The rule report judges each level's routed database, the top's with the slice's own. Each fault
# must pass on the clean database and fail on its copy.
RULE_FAULTS := routed clock_layers padding reserved_tracks pin_sides slvt/mie_slice
.PHONY: rule-report rule-report-faults flat-timing flat-timing-faults

rule-report: $(mie_slice_OUT)/final.gds $(mie_top_OUT)/final.gds
	status=0; \
	scripts/rule_report mie_slice $(mie_slice_OUT)/final.odb || status=1; \
	scripts/rule_report mie_top $(mie_top_OUT)/final.odb $(mie_slice_OUT)/final.odb || status=1; \
	exit $$status

rule-report-faults: $(mie_slice_OUT)/final.gds $(mie_top_OUT)/final.gds
	@rm -rf $(BUILD)/layout_faults
	@scripts/rule_report_fault mie_slice $(mie_slice_OUT)/final.odb routed $(BUILD)/layout_faults
	@printf '%s\n' $(filter-out routed,$(RULE_FAULTS)) | xargs -P $(NUM_THREADS) -I{} scripts/rule_report_fault mie_slice $(mie_slice_OUT)/final.odb {} $(BUILD)/layout_faults
	@scripts/rule_report_fault mie_top $(mie_top_OUT)/final.odb south_pin_order $(BUILD)/layout_faults $(mie_slice_OUT)/final.odb

# Flat timing reads the netlists and parasitics that the sign-off command writes for each level.
flat-timing:
	scripts/flat_timing -s $(BUILD)/signoff/mie_slice -t $(BUILD)/signoff/mie_top -o $(BUILD)/flat_timing

flat-timing-faults:
	scripts/flat_timing_faults $(BUILD)/flat_timing_faults -s $(BUILD)/signoff/mie_slice -t $(BUILD)/signoff/mie_top

# Both levels to GDS, the sign-off command on the slice and then the top, and the project's own checks.
# It takes hours and runs outside CI.
signoff:
	scripts/run_signoff

# The protocol models run outside CI and need rumur from Debian.
model:
	model/murphi/run.sh

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
