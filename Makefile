include tools/tools.mk

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

export SRAM_DIR := $(KIT)/sg13g2_sram

# The layout reads the technology and cell LEF and the cell Liberty of the open flow's platform,
# as sign-off does. The kit's own Liberty is a later revision, whose cells read up to 0.39 ns
# slower on the partition's long paths than sign-off times them.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export THREADS

BUILD := build
VIEW_STAGE ?= final

# sources of the bench and the four-state check: the frozen design's, or the change's copies
DESIGN_JSON ?= design.json

# channel partition
RTL_mrc_chan := rtl/mrc_pkg.sv rtl/mrc_sync.sv rtl/mrc_clock_gate.sv rtl/mrc_clock_mux.sv rtl/mrc_sram_2p.sv \
	rtl/chan_correlator.sv rtl/chan_marker_stats.sv rtl/chan_delay_buffer.sv rtl/chan_weighting.sv rtl/mrc_chan.sv
MACROS_mrc_chan := RM_IHPSG13_2P_256x32_c2_bm_bist
KEEP_mrc_chan := chan_correlator chan_marker_stats chan_delay_buffer chan_weighting
SDC_mrc_chan := constraints/mrc_chan.func.sdc constraints/mrc_chan.common.sdc
CLOCKS_mrc_chan := clk_smp clk_half
SCAN_HOLD_mrc_chan := scan_en=0
SCAN_OUT_mrc_chan := scan_out

# top, whose layout stages are in flow/top.mk
RTL_oronsay_mrc := $(RTL_mrc_chan) rtl/mrc_sram_1p256x32.sv rtl/mrc_reset_sync.sv rtl/mrc_clock_gen.sv \
	rtl/mrc_align_ctrl.sv rtl/mrc_weight_engine.sv rtl/mrc_combiner.sv rtl/mrc_output_buffer.sv \
	rtl/mrc_ahb_regs.sv rtl/oronsay_mrc.sv
MACROS_oronsay_mrc := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
KEEP_oronsay_mrc :=
BOXES_oronsay_mrc := mrc_chan
SDC_oronsay_mrc := constraints/oronsay_mrc.func.sdc constraints/oronsay_mrc.common.sdc

# Each layout stage of a partition reads its settings from flow/LEVEL.tcl.
LEVEL_mrc_chan := mrc_chan

SIGNOFF_mrc_chan := signoff/mrc_chan_g150.toml
SIGNOFF_oronsay_mrc := signoff/oronsay_mrc_g150.toml

# products
# The 150 MHz grade builds into build/. PRODUCT=d2k builds the long-delay derivative from the
# same sources and recipes into build/d2k/, with the values that flow/d2k.mk changes.
PRODUCT ?= g150
ifeq ($(PRODUCT),d2k)
include flow/d2k.mk
else ifneq ($(PRODUCT),g150)
$(error PRODUCT is g150 or d2k, not $(PRODUCT))
endif

DESIGNS := mrc_chan

.PHONY: $(foreach d,$(DESIGNS),synth-$(d) floorplan-$(d) scan-$(d) pdn-$(d) place-$(d) cts-$(d) route-$(d) gds-$(d) picture-$(d) \
	check-$(d) views-$(d) equiv-$(d)) \
	check-case-mrc_chan FORCE
FORCE:

# A stage is redone only when the content of its inputs changes: each stage keeps a list of
# their sums, which is rewritten only when it differs.
define sums
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Repair after the tree looks at the slow and the fast corner in one session. The partition's
# clocks both enter at ports, so no divided clock mixes the corners' latencies there.
CORNERS_cts := slow fast
CORNERS_route := slow fast

# Synthesis is given the module, and the layout stages the level, whose settings name the module.
design_env = BUILD_DIR=$(BUILD)/$(1) MACROS="$(MACROS_$(1))" SDC=$(firstword $(SDC_$(1)))
synth_env = DESIGN=$(1) $(call design_env,$(1))
stage_env = DESIGN=$(LEVEL_$(1)) $(call design_env,$(1))

define design_rules
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
scan-$(1): $(BUILD)/$(1)/scan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds
picture-$(1): $(BUILD)/$(1)/final.png $(BUILD)/$(1)/place.png
check-$(1): $(BUILD)/$(1)/place.odb
	python3 flow/check_floorplan.py --design $(1) --def $(BUILD)/$(1)/place.def --settings flow/$(LEVEL_$(1)).tcl \
		--record $(BUILD)/$(1)/floorplan.rpt $(foreach m,$(MACROS_$(1)),--lef $(SRAM_DIR)/lef/$(m).lef)

$(BUILD)/$(1)/synth.sum: $(RTL_$(1)) $(SDC_$(1)) tools/synth.tcl $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) FORCE
	$$(sums)
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sum
	$(call synth_env,$(1)) OUT_DIR=$(BUILD)/$(1) RTL="$(RTL_$(1))" KEEP_MODULES="$(KEEP_$(1))" BLACKBOXES="$(BOXES_$(1))" \
		$(synth_run) > $(BUILD)/$(1)/synth.log 2>&1 || (tail -30 $(BUILD)/$(1)/synth.log; exit 1)
	@touch $$@
	@grep -A3 '^cells' $(BUILD)/$(1)/synth.rpt | head -4

$(BUILD)/$(1)/floorplan.sum: $(BUILD)/$(1)/synth.v $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) $(LIB_FAST) flow/common.tcl flow/rc.tcl flow/floorplan.tcl flow/$(LEVEL_$(1)).tcl $(SDC_$(1)) FORCE
	$$(sums)
$(BUILD)/$(1)/scan.sum: $(BUILD)/$(1)/floorplan.odb flow/common.tcl flow/rc.tcl flow/scan.tcl flow/$(LEVEL_$(1)).tcl FORCE
	$$(sums)
$(BUILD)/$(1)/pdn.sum: $(BUILD)/$(1)/scan.odb flow/common.tcl flow/rc.tcl flow/pdn.tcl flow/$(LEVEL_$(1)).tcl FORCE
	$$(sums)
$(BUILD)/$(1)/place.sum: $(BUILD)/$(1)/pdn.odb flow/common.tcl flow/rc.tcl flow/place.tcl flow/ties.tcl flow/spares.tcl flow/$(LEVEL_$(1)).tcl $(SDC_$(1)) FORCE
	$$(sums)
$(BUILD)/$(1)/cts.sum: $(BUILD)/$(1)/place.odb flow/common.tcl flow/rc.tcl flow/cts.tcl flow/$(LEVEL_$(1)).tcl $(SDC_$(1)) FORCE
	$$(sums)
$(BUILD)/$(1)/route.sum: $(BUILD)/$(1)/cts.odb flow/common.tcl flow/rc.tcl flow/route.tcl flow/$(LEVEL_$(1)).tcl $(SDC_$(1)) FORCE
	$$(sums)

$(BUILD)/$(1)/%.odb: $(BUILD)/$(1)/%.sum
	$(call stage_env,$(1)) CORNERS="$$(CORNERS_$$*)" $(pnr_run) -log $(BUILD)/$(1)/$$*.log flow/$$*.tcl > /dev/null 2>&1 \
		|| (tail -30 $(BUILD)/$(1)/$$*.log; exit 1)
	@touch $$@
$(BUILD)/$(1)/place.v: $(BUILD)/$(1)/place.odb ;

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/route.sum
	$(call stage_env,$(1)) CORNERS="$(CORNERS_route)" $(pnr_run) -log $(BUILD)/$(1)/route.log flow/route.tcl > /dev/null 2>&1 \
		|| (tail -30 $(BUILD)/$(1)/route.log; exit 1)
	@touch $$@
	@cat $(BUILD)/$(1)/route.summary.rpt
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(foreach c,slow typ fast,$(BUILD)/$(1)/final_$(c).spef): $(BUILD)/$(1)/final.odb ;

# layout with the cells' and macros' own drawings
# The files that a stage writes beside its database take an empty recipe, so that make sees them
# renewed with it; without one, a GDS outlived a routing run that rewrote its DEF.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/$(1)/final.def -rd gds_file=$$@ -rd top=$(1) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(foreach m,$(MACROS_$(1)),$(SRAM_DIR)/lef/$(m).lef)" \
		-rd cells="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS_$(1)),$(SRAM_DIR)/gds/$(m).gds)" \
		-rd map=$(PLATFORM_DIR)/sg13g2.map > $(BUILD)/$(1)/gds.log 2>&1 || (tail -30 $(BUILD)/$(1)/gds.log; exit 1)
	@grep '^gds:' $(BUILD)/$(1)/gds.log

$(BUILD)/$(1)/final.png $(BUILD)/$(1)/place.png: $(BUILD)/$(1)/%.png: $(BUILD)/$(1)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$$< IMAGE=$$@ \
		LEFS="$(TECH_LEF) $(CELL_LEF) $(foreach m,$(MACROS_$(1)),$(SRAM_DIR)/lef/$(m).lef)" \
		openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 || (tail -30 $(BUILD)/$(1)/picture.log; exit 1)

# views for the top, from the last layout stage
# Each corner's Liberty is written in a session of its own with only that corner's libraries.
views-$(1): $(BUILD)/$(1)/views/$(1).lef $(foreach c,slow typ fast,$(BUILD)/$(1)/views/$(1)_$(c).lib)

$(BUILD)/$(1)/views/$(1).sdc: $(SDC_$(1))
	@mkdir -p $$(@D)
	awk 'function inline(file, line, words) { while ((getline line < file) > 0) { if (line ~ /^source constraints\//) { split(line, words, " "); inline(words[2]) } else print line } close(file) } BEGIN { inline(ARGV[1]) }' $$< \
		| grep -v '^set_driving_cell' > $$@
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/$(VIEW_STAGE).odb flow/common.tcl flow/rc.tcl flow/abstract.tcl
	@mkdir -p $$(@D)
	$(call stage_env,$(1)) VIEW_STAGE=$(VIEW_STAGE) $(pnr_run) -log $$(@D)/abstract.log flow/abstract.tcl > /dev/null 2>&1 \
		|| (tail -30 $$(@D)/abstract.log; exit 1)
	@grep '^abstract:' $$(@D)/abstract.log
$(BUILD)/$(1)/views/$(1)_%.lib: $(BUILD)/$(1)/$(VIEW_STAGE).odb $(BUILD)/$(1)/views/$(1).sdc flow/common.tcl flow/rc.tcl flow/timing_model.tcl
	$(call stage_env,$(1)) VIEW_STAGE=$(VIEW_STAGE) CORNER=$$* $(pnr_run) -log $$(@D)/timing_$$*.log flow/timing_model.tcl \
		> /dev/null 2>&1 || (tail -30 $$(@D)/timing_$$*.log; exit 1)
endef

$(foreach d,$(DESIGNS),$(eval $(call design_rules,$(d))))

# the partition's size at one correlator lag, which the specification also accepts
.PHONY: synth-mrc_chan-one-lag
synth-mrc_chan-one-lag: $(BUILD)/mrc_chan_one_lag/synth.v
$(BUILD)/mrc_chan_one_lag/synth.sum: $(RTL_mrc_chan) $(SDC_mrc_chan) tools/synth.tcl $(TECH_LEF) $(CELL_LEF) FORCE
	$(sums)
$(BUILD)/mrc_chan_one_lag/synth.v: $(BUILD)/mrc_chan_one_lag/synth.sum
	$(call synth_env,mrc_chan) OUT_DIR=$(@D) RTL="$(RTL_mrc_chan)" KEEP_MODULES="$(KEEP_mrc_chan)" PARAMETERS=CORR_LAGS=1 \
		$(synth_run) > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	@touch $@
	@grep -A3 '^cells' $(@D)/synth.rpt | head -4

# the last netlist of the partition flow against the RTL, with scan held off
equiv-mrc_chan: $(BUILD)/mrc_chan/place.v
	$(call equivalence_run,mrc_chan,$<)

# The floorplan check must fail on the wide outline of the first placements (1.04:1) and on a
# bank turned with its pins away from the channel, each on the rule that it breaks.
floorplan_check = python3 flow/check_floorplan.py --design mrc_chan --settings flow/$(LEVEL_mrc_chan).tcl \
	$(foreach m,$(MACROS_mrc_chan),--lef $(SRAM_DIR)/lef/$(m).lef)

check-case-mrc_chan: $(BUILD)/mrc_chan/place.odb
	python3 tests/cases/floorplan_old_outline/make_case.py $(BUILD)/mrc_chan/place.def $(BUILD)/mrc_chan/old_outline.def \
		$(BUILD)/mrc_chan/floorplan.rpt $(BUILD)/mrc_chan/old_outline.rpt
	$(floorplan_check) --def $(BUILD)/mrc_chan/old_outline.def --record $(BUILD)/mrc_chan/old_outline.rpt \
		> $(BUILD)/mrc_chan/old_outline.check; test $$? -eq 1
	grep '^FAIL  aspect' $(BUILD)/mrc_chan/old_outline.check
	python3 tests/cases/floorplan_unflipped_bank/make_case.py $(BUILD)/mrc_chan/place.def \
		$(BUILD)/mrc_chan/turned_bank.def $(MACROS_mrc_chan)
	$(floorplan_check) --def $(BUILD)/mrc_chan/turned_bank.def --record $(BUILD)/mrc_chan/floorplan.rpt \
		> $(BUILD)/mrc_chan/turned_bank.check; test $$? -eq 1
	grep '^FAIL  bank 0 .* orientation' $(BUILD)/mrc_chan/turned_bank.check

-include flow/top.mk
include flow/top_views.mk
include checks/checks.mk
include checks/timing.mk
include tools/bench.mk

.PHONY: ci model-check bench-sim function-ci early-ci

# continuous integration, about 20 minutes
SIGNOFF_JOBS ?= 8
SIGNOFF_PAIR_JOBS ?= 7

model-check:
	python3 -m pytest -q tests
	python3 model/make_cases.py --check

# The function checks of the grade's top and of both levels of the derivative run side by side,
# five jobs each; each run's log is printed when it fails.
FUNCTION_CI_CONFIGS := signoff/oronsay_mrc_g150.toml signoff/oronsay_mrc_d2k.toml signoff/mrc_chan_d2k.toml

function-ci:
	@mkdir -p $(BUILD)/ci
	@pids=""; for config in $(FUNCTION_CI_CONFIGS); do \
		name=$$(basename $$config .toml); \
		signoff run $$config --only lock,design,bench,coverage,mutants -j 5 --out $(BUILD)/ci/function-$$name \
			> $(BUILD)/ci/function-$$name.log 2>&1 & pids="$$pids $$!:$$name"; \
	done; status=0; for entry in $$pids; do \
		wait $${entry%%:*} || { status=1; cat $(BUILD)/ci/function-$${entry#*:}.log; }; \
		tail -1 $(BUILD)/ci/function-$${entry#*:}.log; \
	done; exit $$status

early-ci: $(BUILD)/mrc_chan/place.def $(BUILD)/oronsay_mrc/synth.v
	signoff run $(SIGNOFF_mrc_chan) --early $(BUILD)/mrc_chan/place.def --out $(BUILD)/ci/early-mrc_chan
	signoff run $(SIGNOFF_oronsay_mrc) --early $(BUILD)/oronsay_mrc/synth.v --out $(BUILD)/ci/early-oronsay_mrc


CI_STEPS := model-check function-ci place-mrc_chan check-mrc_chan check-case-mrc_chan equiv-mrc_chan early-ci \
	scan-sim-mrc_chan scan-sim-case-broken_chain xcheck-oronsay_mrc xcheck-case-no_reset status-reset status-reset-case bench-sim bench-extra \
	bench-one-lag bench-case-wrong-lags bench-case-latency-limit bench-case-ctrl-write-late bench-case-no-weight-hold bench-case-gate-enables \
	release13-digest-case release14-digest-case release15-digest-case release16-digest-case ci-d2k

# the derivative's placement, floorplan check and its failing cases, equivalence of the placed
# partition, early sign-off of both levels, four-state reset check and benches, in a make of the
# product, the failing cases of the top's reset climbs and last-diode stage, the latter on the
# routed top that they build, and the comparison of the workload's work with its failing case
CI_D2K_STEPS := place-mrc_chan check-mrc_chan check-case-mrc_chan equiv-mrc_chan early-ci xcheck-oronsay_mrc \
	d2k-bench-sim d2k-bench-one-lag d2k-bench-case-repeated-event d2k-bench-case-no-held-drop d2k-bench-case-scan-no-reset \
	reset-climbs-case views-mrc_chan diode-timing-case diode-join-case workload-duty-case

.PHONY: ci-d2k
ci-d2k:
	$(MAKE) --no-print-directory PRODUCT=d2k $(CI_D2K_STEPS)

# make stops at the first failing step, so reaching the end means every step passed
ci: $(CI_STEPS)
	@echo "ci: $(words $(filter-out ci-d2k,$(CI_STEPS)) $(CI_D2K_STEPS)) passed, 0 failed"

.PHONY: bench-one-lag bench-one-lag-verilator bench-case-wrong-lags bench-case-latency-limit weight-latency-report

# testbench with a correlator of one lag
# The top sets no parameter on its partitions, so these runs compile a copy of mrc_chan.sv
# whose CORR_LAGS default is 1. A probe bound into mrc_chan prints and checks the value in each
# partition.
ONE_LAG_DIR = $(BUILD)/one_lag
ONE_LAG_RUNS := workload lock fade
ONE_LAG_PROBE = test "$$(grep -c '^CORR_LAGS 1 in oronsay_mrc_tb\.dut\.u_chan[0-3]\.' $(1))" = 4 \
	|| (echo "$(1): CORR_LAGS 1 not seen in the four partitions"; exit 1)

$(ONE_LAG_DIR)/mrc_chan.sv: rtl/mrc_chan.sv
	@mkdir -p $(@D)
	sed 's/^\(  parameter int CORR_LAGS = \)2$$/\11/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

$(ONE_LAG_DIR)/files.f: $(BENCH_LIST) $(ONE_LAG_DIR)/mrc_chan.sv
	sed 's|^rtl/mrc_chan.sv$$|$(ONE_LAG_DIR)/mrc_chan.sv|' $< > $@
	echo tb/corr_lags_probe.sv >> $@
	grep -qx '$(ONE_LAG_DIR)/mrc_chan.sv' $@

bench-one-lag: $(ONE_LAG_DIR)/files.f
	@for test in $(ONE_LAG_RUNS); do \
		log=$(ONE_LAG_DIR)/$$test.log; \
		$(call bench_run,$<,+test=$$test +corr_lags=1,$$log); status=$$?; \
		echo "+test=$$test +corr_lags=1: $$(tail -1 $$log)"; \
		[ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] || exit 1; \
		$(call ONE_LAG_PROBE,$$log); \
	done

# the same runs in Verilator, as the sign-off command builds the bench
$(ONE_LAG_DIR)/verilator/Voronsay_mrc_tb: $(ONE_LAG_DIR)/files.f tb/oronsay_mrc_tb.sv tb/corr_lags_probe.sv $(RTL_oronsay_mrc)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module oronsay_mrc_tb \
		-Mdir $(@D) -f $< > $(ONE_LAG_DIR)/verilator.log 2>&1 || (tail -20 $(ONE_LAG_DIR)/verilator.log; exit 1)

bench-one-lag-verilator: $(ONE_LAG_DIR)/verilator/Voronsay_mrc_tb
	@for test in $(ONE_LAG_RUNS); do \
		log=$(ONE_LAG_DIR)/verilator_$$test.log; \
		$< +test=$$test +corr_lags=1 +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
		last=$$(grep -v '^- ' $$log | tail -1); echo "+test=$$test +corr_lags=1: $$last"; \
		[ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] || exit 1; \
		$(call ONE_LAG_PROBE,$$log); \
	done

# The one-lag workload must fail on partitions with two lags, and a one-lag case must be
# refused by a bench run for two.
bench-case-wrong-lags: $(BENCH_LIST)
	@mkdir -p $(ONE_LAG_DIR)
	! $(call bench_run,$<,+test=workload +corr_lags=1,$(ONE_LAG_DIR)/wrong_lags.log)
	grep -q '^BENCH FAIL .*\[workload_one_lag\] word [0-9]*: got' $(ONE_LAG_DIR)/wrong_lags.log
	! $(call bench_run,$<,+test=workload_one_lag,$(ONE_LAG_DIR)/wrong_case.log)
	grep -q 'case made for CORR_LAGS 1, bench run for 2' $(ONE_LAG_DIR)/wrong_case.log

# Runs of the grade's testbench beyond the twelve of design.json, the most that the sign-off
# command takes. The locked testbench runs one test a run, so these cannot join a run there.
BENCH_EXTRA_RUNS := false_lock_first:19 false_lock_latest:20 hold_edge:21 held_stop:22

.PHONY: bench-extra

bench-extra: $(BENCH_LIST)
	@mkdir -p $(BUILD)/bench
	@for run in $(BENCH_EXTRA_RUNS); do \
		args="+test=$${run%%:*} +seed=$${run#*:}"; log=$(BUILD)/bench/$${run%%:*}.log; \
		$(call bench_run,$<,$$args,$$log); status=$$?; \
		echo "$$args: $$(tail -1 $$log)"; \
		[ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] || exit 1; \
	done

# the weight latency assertion must fail once its bound is lowered below the measured latency
bench-case-latency-limit: $(BENCH_LIST)
	! $(call bench_run,$<,$$(cat tests/cases/latency_limit_low/plusargs),$(BUILD)/bench/latency_limit.log)
	grep -q 'weight latency 47 clk_qtr cycles, over 46' $(BUILD)/bench/latency_limit.log

# weight latency of every block, from the LATENCY lines of the product's testbench
LATENCY_RUNS ?= workload markers fade
LATENCY_CASES ?= workload two_slots fade_latest relock

weight-latency-report: $(PRODUCT_BENCH_LIST) tb/weight_latency_report.py
	@mkdir -p $(BUILD)/reports
	@for test in $(LATENCY_RUNS); do \
		$(call product_bench_run,$<,+test=$$test,$(BUILD)/reports/latency_$$test.log) || exit 1; \
	done
	python3 tb/weight_latency_report.py --out $(BUILD)/reports/weight_latency.rst --cases $(LATENCY_CASES) \
		--limit 64 $(foreach t,$(LATENCY_RUNS),$(BUILD)/reports/latency_$(t).log)

.PHONY: breakdown breakdown-case

# cells added by each layout stage, and the workload power by unit and group, for both levels
BREAKDOWN_OUT ?= $(BUILD)/reports/breakdown.rst
breakdown = python3 flow/breakdown.py --build $(BUILD) --lef $(CELL_LEF) --liberty $(LIB_TYP)

breakdown:
	$(breakdown) --signoff $(SIGNOFF_DIR) --out $(BREAKDOWN_OUT)

# The breakdown must fail on a partition power table whose clock buffers disagree with the
# report's clock figure, and on a sign-off folder without its report.
BREAKDOWN_CASE ?= $(BUILD)/reports/breakdown_case

breakdown-case:
	python3 tests/cases/breakdown_power_mismatch/make_case.py $(SIGNOFF_DIR)/mrc_chan $(BREAKDOWN_CASE)/mrc_chan
	! $(breakdown) --design mrc_chan --signoff $(BREAKDOWN_CASE) > $(BREAKDOWN_CASE)/mismatch.log
	grep '^breakdown: FAIL .* mrc_chan clock network' $(BREAKDOWN_CASE)/mismatch.log
	! $(breakdown) --design mrc_chan --signoff $(BREAKDOWN_CASE)/missing > $(BREAKDOWN_CASE)/missing.log
	grep '^breakdown: FAIL  cannot read .*missing/mrc_chan' $(BREAKDOWN_CASE)/missing.log

.PHONY: port-budgets port-budgets-case

# the partition's port budgets against what the routed top leaves of each path
PORT_BUDGETS ?= $(BUILD)/reports/port_budgets
port_budgets = python3 flow/port_budgets.py --shares $(PORT_BUDGETS)/shares_slow.tsv $(PORT_BUDGETS)/shares_fast.tsv

port-budgets: $(BUILD)/mrc_chan/final.odb $(TOP_DIR)/final.odb flow/mean_arrival.tcl flow/port_budgets.tcl
	@mkdir -p $(PORT_BUDGETS)
	@for corner in slow fast; do \
		$(call stage_env,mrc_chan) CORNER=$$corner REPORT=$(PORT_BUDGETS)/mean_$$corner.txt $(pnr_run) \
			-log $(PORT_BUDGETS)/mean_$$corner.log flow/mean_arrival.tcl > /dev/null 2>&1 \
			|| { tail -30 $(PORT_BUDGETS)/mean_$$corner.log; exit 1; }; \
		$(top_env) CORNERS=$$corner MEAN=$(PORT_BUDGETS)/mean_$$corner.txt REPORT=$(PORT_BUDGETS)/shares_$$corner.tsv $(pnr_run) \
			-log $(PORT_BUDGETS)/shares_$$corner.log flow/port_budgets.tcl > /dev/null 2>&1 \
			|| { tail -30 $(PORT_BUDGETS)/shares_$$corner.log; exit 1; }; \
	done
	$(port_budgets) --sdc $(firstword $(SDC_mrc_chan)) --out $(PORT_BUDGETS)/port_budgets.rpt

# The check must fail on a weight budget below what the top leaves.
port-budgets-case:
	python3 tests/cases/port_budget_low/make_case.py $(firstword $(SDC_mrc_chan)) $(PORT_BUDGETS)/low_weight.sdc
	! $(port_budgets) --sdc $(PORT_BUDGETS)/low_weight.sdc --out $(PORT_BUDGETS)/low_weight.rpt > $(PORT_BUDGETS)/low_weight.log
	grep '^port-budgets: FAIL  wt_weight\*: the top leaves' $(PORT_BUDGETS)/low_weight.log

.PHONY: spare-report spare-report-case

# spare groups of both routed levels against the groups that the placement settings plan
SPARE_REPORT ?= $(BUILD)/reports/spares.rst
spare_report = python3 flow/spare_report.py --lef $(CELL_LEF) --liberty $(LIB_SLOW)

# A layout changed in metal alone is reported with its connection list, given as SPARE_ECO.
SPARE_TOP ?= $(BUILD)/oronsay_mrc/final.def
SPARE_ECO ?=

# the top's planned spare groups: the product's top settings where it has them
SPARE_TOP_SETTINGS ?= $(or $(TOP_SETTINGS),flow/top_place.tcl)

spare-report:
	$(spare_report) --level mrc_chan $(BUILD)/mrc_chan/final.def flow/$(LEVEL_mrc_chan).tcl \
		--level oronsay_mrc $(SPARE_TOP) $(SPARE_TOP_SETTINGS) $(if $(SPARE_ECO),--eco $(SPARE_ECO)) --out $(SPARE_REPORT)

# The report must fail on a spare input cut from its tie cell and on a planned group that is
# missing, each on its own item.
SPARE_CASE ?= $(BUILD)/reports/spare_case

spare-report-case:
	@mkdir -p $(SPARE_CASE)
	python3 tests/cases/spare_cut_input/make_case.py $(BUILD)/mrc_chan/final.def $(SPARE_CASE)/cut_input.def
	! $(spare_report) --level mrc_chan $(SPARE_CASE)/cut_input.def flow/$(LEVEL_mrc_chan).tcl > $(SPARE_CASE)/cut_input.log
	grep '^spare-report: FAIL  mrc_chan: input spare_g00_nand/A is on net spare_case_cut, not on a tie cell' \
		$(SPARE_CASE)/cut_input.log
	python3 tests/cases/spare_missing_group/make_case.py $(BUILD)/mrc_chan/final.def $(SPARE_CASE)/missing_group.def
	! $(spare_report) --level mrc_chan $(SPARE_CASE)/missing_group.def flow/$(LEVEL_mrc_chan).tcl > $(SPARE_CASE)/missing_group.log
	grep '^spare-report: FAIL  mrc_chan: group spare_g05 is missing' $(SPARE_CASE)/missing_group.log

.PHONY: spare-picture gds-digest

# both levels' routed cells with their spare groups and the 100 um reach marked, drawn as SVG
# from the DEF and the LEF sizes, and turned into PNG by ImageMagick
spare_picture_lefs = $(CELL_LEF) $(foreach m,$(MACROS_oronsay_mrc),$(SRAM_DIR)/lef/$(m).lef) $(BUILD)/mrc_chan/views/mrc_chan.lef

$(BUILD)/%/spares.png: $(BUILD)/%/final.def flow/spare_picture.py
	python3 flow/spare_picture.py --def $< $(foreach f,$(spare_picture_lefs),--lef $(f)) --svg $(@D)/spares.svg
	convert -density 72 $(@D)/spares.svg $@

spare-picture: $(BUILD)/mrc_chan/spares.png $(BUILD)/oronsay_mrc/spares.png

# digests of both levels' GDS, whole and by layer group, to compare two builds
GDS_DIGEST ?= $(BUILD)/reports/gds_digest.txt

gds-digest: $(BUILD)/mrc_chan/final.gds $(BUILD)/oronsay_mrc/final.gds
	@mkdir -p $(dir $(GDS_DIGEST))
	$(PYTHON_EXE) flow/gds_digest.py --gds mrc_chan=$(BUILD)/mrc_chan/final.gds \
		--gds oronsay_mrc=$(BUILD)/oronsay_mrc/final.gds --out $(GDS_DIGEST)

# The grade built from commit 7294cc0 (release 1.7) gives release 1.5's masks: its GDS digests,
# whole and by layer, equal to run R15's. Later commits change the grade's RTL, so the check
# passes only on a checkout of 7294cc0 and is not a step of make signoff.
.PHONY: grade-digest
grade-digest: gds-digest
	python3 flow/release_digest.py --expected release/r15_gds_digest.txt --built $(GDS_DIGEST)

.PHONY: signoff signoff-product handoff signoff-mrc_chan signoff-oronsay_mrc

# sign-off of both levels
SIGNOFF_DIR ?= $(BUILD)/signoff

signoff-mrc_chan:
	signoff run $(SIGNOFF_mrc_chan) -j $(SIGNOFF_JOBS) -D chan_build=$(BUILD)/mrc_chan --out $(SIGNOFF_DIR)/mrc_chan

signoff-oronsay_mrc:
	signoff run $(SIGNOFF_oronsay_mrc) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/oronsay_mrc

# Each product is signed off at both levels, each level in its own folder. The grade's run also
# rebuilds releases 1.3 to 1.6 from their release commits and checks their digests, and
# make signoff runs the two products side by side (signoff-product in each).
SIGNOFF_BUILD := route-mrc_chan gds-mrc_chan views-mrc_chan route-oronsay_mrc gds-oronsay_mrc
SIGNOFF_STOP :=
SIGNOFF_RUNS := signoff-mrc_chan signoff-oronsay_mrc
SIGNOFF_CHECKS := check-mrc_chan scan-sim-mrc_chan scan-sim-oronsay_mrc xcheck-oronsay_mrc \
	clock-report-mrc_chan clock-report-oronsay_mrc crossing-report-mrc_chan crossing-report-oronsay_mrc \
	flat-timing clock-window weight-path tm2-spacing top-floorplan antenna-strict test-hold-oronsay_mrc \
	breakdown power-causes spare-report port-budgets correlation correlation-extraction abstract-straps
SIGNOFF_CASES := check-case-mrc_chan scan-sim-case-broken_chain scan-sim-case-untied_spare xcheck-case-no_reset tm2-spacing-case \
	top-floorplan-case antenna-strict-case breakdown-case abstract-readback-case spare-report-case clock-window-case flat-timing-case \
	port-budgets-case correlation-case power-causes-case
ifeq ($(PRODUCT),d2k)
SIGNOFF_CHECKS += d2k-bench-sim d2k-bench-one-lag workload-duty
SIGNOFF_CASES += d2k-bench-case-repeated-event d2k-bench-case-no-held-drop d2k-bench-case-scan-no-reset \
	diode-timing-case diode-join-case reset-climbs-case workload-duty-case abstract-straps-case
else
SIGNOFF_CHECKS += bench-sim bench-extra status-reset release13 release14 release15 release16
SIGNOFF_CASES += bench-case-no-weight-hold status-reset-case bench-case-gate-enables release13-digest-case release14-digest-case \
	release15-digest-case release16-digest-case
endif
SIGNOFF_STEPS ?= $(SIGNOFF_BUILD) $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS) $(SIGNOFF_CASES)

# Each step runs in a make of its own, so that a failed step stops none after it, except that a
# failed base check stops the run, because no change may be made on another base. Its log and
# its exit status go to the product's signoff/steps. This make is not marked as recursive on
# purpose, so that make -n prints the steps and runs none of them.
STEP_MAKE = $(MAKE) --no-print-directory $(STEP_FLAGS)

signoff-product:
	@rm -rf $(SIGNOFF_DIR)/steps
	@mkdir -p $(SIGNOFF_DIR)/steps
	@for step in $(SIGNOFF_STEPS); do \
		echo "signoff $(PRODUCT): $$step"; start=$$(date +%s); \
		$(STEP_MAKE) $$step > $(SIGNOFF_DIR)/steps/$$step.log 2>&1; status=$$?; \
		echo "$$status $$(( $$(date +%s) - start ))" > $(SIGNOFF_DIR)/steps/$$step.status; \
		if [ $$status -ne 0 ] && echo " $(SIGNOFF_STOP) " | grep -q " $$step "; then \
			echo "signoff: $$step failed, so no later step runs"; break; fi; \
	done
	@python3 flow/signoff_summary.py --steps $(SIGNOFF_DIR)/steps --pending signoff/pending \
		--out $(SIGNOFF_DIR)/summary.txt --signoff-steps $(SIGNOFF_RUNS) -- $(SIGNOFF_STEPS)

# Both products, each in a make of its own, side by side, with seven jobs each for the sign-off
# command and the flow's four threads: the derivative's log goes to
# build/d2k/signoff.log, and each product's summary is printed at the end. The run fails when
# either product's summary does.
signoff:
	@mkdir -p build/d2k
	@$(MAKE) --no-print-directory PRODUCT=d2k SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) signoff-product > build/d2k/signoff.log 2>&1 & d2k=$$!; \
		$(MAKE) --no-print-directory PRODUCT=g150 SIGNOFF_JOBS=$(SIGNOFF_PAIR_JOBS) signoff-product; grade=$$?; \
		wait $$d2k; derivative=$$?; \
		echo "== the long-delay derivative (build/d2k/signoff/summary.txt)"; \
		cat build/d2k/signoff/summary.txt 2>/dev/null || echo "make signoff: no summary of the derivative"; \
		echo "== products: grade exit $$grade, derivative exit $$derivative"; \
		[ $$grade -eq 0 ] && [ $$derivative -eq 0 ]

include flow/handoff.mk
include flow/releases.mk
include flow/correlation.mk
include flow/power.mk
