# metal-only change of the routed top, from a committed list of spare connections

ECO ?= eco/weight_hold.txt
ECO_BASE ?= $(TOP_DIR)
ECO_DIR ?= $(BUILD)/oronsay_mrc_eco

eco_env = BASE_DIR=$(ECO_BASE) BUILD_DIR=$(ECO_DIR) ECO=$(ECO)

# sources of the change
# The frozen RTL and bench stay as they are, so that make rebuilds the base from them. The
# change's RTL and bench are a patch, applied to copies in which design.json names the copies.
# With ECO_PATCH empty, the change is a trial that keeps the base's function and netlist.
ECO_PATCH ?= eco/weight_hold.patch
ECO_SRC ?= $(BUILD)/eco_src
ECO_SYNTH_DIR ?= $(BUILD)/oronsay_mrc_eco_synth
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_oronsay_mrc))
ECO_SYNTH := $(if $(ECO_PATCH),$(ECO_SYNTH_DIR)/synth.v,$(ECO_BASE)/synth.v)

.PHONY: eco-sources eco-synth

eco-sources: $(ECO_SRC)/design.json
eco-synth: $(ECO_SYNTH)

$(ECO_SRC)/design.json: $(ECO_PATCH) design.json $(RTL_oronsay_mrc) $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))") flow/eco_sources.py
	python3 flow/eco_sources.py --patch $(ECO_PATCH) --out $(ECO_SRC)

# the changed RTL, synthesized as the base's was, for the equivalence of the changed layout
$(ECO_SYNTH_DIR)/synth.sum: $(ECO_PATCH) $(RTL_oronsay_mrc) $(ECO_SRC)/design.json $(TOP_SDC) tools/synth.tcl flow/top.mk \
		$(TECH_LEF) $(CELL_LEF) FORCE
	$(sums)
$(ECO_SYNTH_DIR)/synth.v: $(ECO_SYNTH_DIR)/synth.sum
	DESIGN=oronsay_mrc OUT_DIR=$(ECO_SYNTH_DIR) SDC=$(firstword $(TOP_SDC)) MACROS="$(TOP_SRAM)" RTL="$(ECO_RTL)" \
		KEEP_MODULES="$(TOP_UNITS)" BLACKBOXES=mrc_chan $(synth_run) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| (tail -30 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	@touch $@
	@grep -A3 '^cells' $(ECO_SYNTH_DIR)/synth.rpt | head -4

# timing by clock of a routed folder, one corner a session
top_report_in = for corner in slow fast; do \
		$(top_env) BUILD_DIR=$(1) CORNERS=$$corner STAGE=$(2) $(pnr_run) -log $(1)/$(2).$$corner.log flow/top_report.tcl > /dev/null 2>&1 \
		|| { tail -30 $(1)/$(2).$$corner.log; exit 1; }; cat $(1)/$(2).$$corner.rpt; done

# the listed pins' slack in the base and after the change, one corner a session
eco_ends = for run in base:$(ECO_BASE) eco:$(ECO_DIR); do for corner in slow fast; do \
		$(top_env) BUILD_DIR=$${run\#*:} CORNERS=$$corner ECO=$(ECO) REPORT=$(ECO_DIR)/ends.$${run%%:*}.$$corner.rpt \
			$(pnr_run) -log $(ECO_DIR)/ends.$${run%%:*}.$$corner.log flow/eco_ends.tcl > /dev/null 2>&1 \
			|| { tail -30 $(ECO_DIR)/ends.$${run%%:*}.$$corner.log; exit 1; }; \
		awk -v run=$${run%%:*} '{printf "%-5s %s\n", run, $$0}' $(ECO_DIR)/ends.$${run%%:*}.$$corner.rpt; done; done

.PHONY: eco-oronsay_mrc eco-pick-oronsay_mrc eco-case-oronsay_mrc eco-gate-case-oronsay_mrc

eco-oronsay_mrc: $(ECO_DIR)/final.gds

$(ECO_DIR)/eco.sum: $(ECO) $(ECO_BASE)/final.odb $(ECO_BASE)/final.def $(ECO_SYNTH) flow/eco.tcl flow/eco_compare.py FORCE
	$(top_sums)

# The base's DEF and the netlist that the change is proved against are copied first, so that the
# sign-off of the change compares it with the base that it was made on, even once the base is
# built again.
$(ECO_DIR)/final.def: $(ECO_DIR)/eco.sum
	@rm -f $(ECO_DIR)/final.*
	cp $(ECO_BASE)/final.def $(ECO_DIR)/base.def
	cp $(ECO_SYNTH) $(ECO_DIR)/synth.v
	$(eco_env) $(pnr_run) -log $(ECO_DIR)/eco.log flow/eco.tcl > /dev/null 2>&1 \
		|| (rm -f $(ECO_DIR)/final.*; cat $(ECO_DIR)/eco.plan.rpt 2>/dev/null; tail -30 $(ECO_DIR)/eco.log; exit 1)
	@cat $(ECO_DIR)/eco.plan.rpt $(ECO_DIR)/eco.summary.rpt
	python3 flow/eco_compare.py --base $(ECO_DIR)/base.def --final $@ --nets $(ECO_DIR)/eco.nets \
		--report $(ECO_DIR)/eco.wiring.rpt || (rm -f $(ECO_DIR)/final.*; exit 1)
	@$(call top_report_in,$(ECO_DIR),final)
	@$(eco_ends) > $(ECO_DIR)/ends.rpt || (cat $(ECO_DIR)/ends.rpt; exit 1)
	@cat $(ECO_DIR)/ends.rpt
$(ECO_DIR)/final.odb $(ECO_DIR)/final.v $(ECO_DIR)/final_slow.spef $(ECO_DIR)/final_fast.spef: $(ECO_DIR)/final.def

# the same drawings as the base's GDS
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	@test -f $(CHAN_GDS) || (echo "$(CHAN_GDS) not found, route the partition first"; exit 1)
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/final.def -rd gds_file=$@ -rd top=oronsay_mrc \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(abspath $(CHAN_LEF))" \
		-rd cells="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS_oronsay_mrc),$(SRAM_DIR)/gds/$(m).gds) $(CHAN_GDS)" \
		-rd map=$(PLATFORM_DIR)/sg13g2.map > $(ECO_DIR)/gds.log 2>&1 || (tail -30 $(ECO_DIR)/gds.log; exit 1)
	@grep '^gds:' $(ECO_DIR)/gds.log

# hold trial: the register D pins with the least hold slack at the fast corner, each with the
# nearest free spare delay cell within the spare groups' reach
ECO_PICK_COUNT ?= 3
ECO_PICK_REACH_UM ?= 100

eco-pick-oronsay_mrc: $(ECO_BASE)/final.odb flow/eco_pick.tcl
	@mkdir -p $(ECO_DIR)
	$(top_env) BUILD_DIR=$(ECO_BASE) CORNERS=fast COUNT=$(ECO_PICK_COUNT) REACH_UM=$(ECO_PICK_REACH_UM) \
		OUT=$(ECO_DIR)/pick.txt REPORT=$(ECO_DIR)/pick.rpt $(pnr_run) -log $(ECO_DIR)/pick.log flow/eco_pick.tcl > /dev/null 2>&1 \
		|| (tail -30 $(ECO_DIR)/pick.log; exit 1)
	@cat $(ECO_DIR)/pick.rpt
	@if diff -q -I '^#' $(ECO_DIR)/pick.txt eco/hold_trial.txt > /dev/null 2>&1; then echo "eco/hold_trial.txt is as picked"; \
		else echo "eco/hold_trial.txt differs from $(ECO_DIR)/pick.txt"; fi

# The stage must refuse a change to a net that is wired on Metal5, before it changes anything.
ECO_CASE_DIR := $(BUILD)/eco_case
eco-case-oronsay_mrc: $(ECO_BASE)/final.def
	@rm -rf $(ECO_CASE_DIR)
	@mkdir -p $(ECO_CASE_DIR)
	python3 tests/cases/eco_upper_layer/make_case.py $(ECO_BASE)/final.def $(ECO_CASE_DIR)/upper_layer.txt
	! $(eco_env) BUILD_DIR=$(ECO_CASE_DIR) ECO=$(ECO_CASE_DIR)/upper_layer.txt $(pnr_run) -log $(ECO_CASE_DIR)/upper_layer.log \
		flow/eco.tcl > /dev/null 2>&1
	grep '^eco: refused, because a metal-only change keeps Metal5 and above as they lie: .* is wired on Metal5' \
		$(ECO_CASE_DIR)/upper_layer.log
	test ! -f $(ECO_CASE_DIR)/final.def

# The stage must refuse a free spare flop's clock joined to a leaf below a clock gate when the
# list names no gate, before it changes anything.
ECO_GATE_CASE_DIR := $(BUILD)/eco_gate_case
eco-gate-case-oronsay_mrc: $(ECO_BASE)/final.def
	@rm -rf $(ECO_GATE_CASE_DIR)
	@mkdir -p $(ECO_GATE_CASE_DIR)
	python3 tests/cases/eco_wrong_gate/make_case.py $(ECO_BASE)/final.def $(CELL_LEF) $(ECO_GATE_CASE_DIR)/wrong_gate.txt
	! $(eco_env) BUILD_DIR=$(ECO_GATE_CASE_DIR) ECO=$(ECO_GATE_CASE_DIR)/wrong_gate.txt $(pnr_run) -log $(ECO_GATE_CASE_DIR)/wrong_gate.log \
		flow/eco.tcl > /dev/null 2>&1
	grep '^eco: refused, because the list names the wrong clock gate: line 1 names none for .*, which lies below the clock gate ' \
		$(ECO_GATE_CASE_DIR)/wrong_gate.log
	test ! -f $(ECO_GATE_CASE_DIR)/final.def

# Every end whose setup or hold slack the change moves by more than LIMIT, at both corners and in
# both modes, on the flow's extraction of the base and of the change, with what its worst path
# meets of the change.
ECO_MOVED_LIMIT ?= 0.02
ECO_MOVED_RUNS := func.slow func.fast shift.slow shift.fast

eco_moved_session = $(top_env) BUILD_DIR=$(1) CORNERS=$(3) SDC=constraints/oronsay_mrc.$(2).sdc REPORT=$(4) $(5) \
	$(pnr_run) -log $(basename $(4)).log flow/eco_moved.tcl > /dev/null 2>&1 || { tail -30 $(basename $(4)).log; exit 1; }

.PHONY: eco-moved-oronsay_mrc

# The clock leaves that the list joins are timed too: each sink's arrival before and after.
eco_leaves = $$(sed 's/\#.*//' $(ECO) | awk '$$1 == "connect" && $$4 == "gate" {print $$3}' | sort -u)

eco-moved-oronsay_mrc: $(ECO_DIR)/final.def flow/eco_moved.tcl
	@mkdir -p $(ECO_DIR)/moved
	@leaves="$(eco_leaves)"; for run in $(ECO_MOVED_RUNS); do mode=$${run%.*}; corner=$${run#*.}; \
		$(call eco_moved_session,$(ECO_BASE),$$mode,$$corner,$(ECO_DIR)/moved/base.$$run.txt,LEAVES="$$leaves" \
			LEAF_REPORT=$(ECO_DIR)/moved/leaves.base.$$run.txt); \
		$(call eco_moved_session,$(ECO_DIR),$$mode,$$corner,$(ECO_DIR)/moved/eco.$$run.txt,BASE_REPORT=$(ECO_DIR)/moved/base.$$run.txt \
			MOVED=$(ECO_DIR)/moved/moved.$$run.rpt LIMIT=$(ECO_MOVED_LIMIT) LEAVES="$$leaves" \
			LEAF_REPORT=$(ECO_DIR)/moved/leaves.eco.$$run.txt); \
		echo "$$run: $$(wc -l < $(ECO_DIR)/moved/moved.$$run.rpt) ends moved by more than $(ECO_MOVED_LIMIT) ns"; \
		cat $(ECO_DIR)/moved/moved.$$run.rpt; \
		python3 flow/eco_leaves.py --base $(ECO_DIR)/moved/leaves.base.$$run.txt --eco $(ECO_DIR)/moved/leaves.eco.$$run.txt \
			--run $$run || exit 1; done

# the change's window of the routed top: its nets by layer over the cells, its spares in white
ECO_PICTURE_AREA ?= 180,1040,800,1320

.PHONY: eco-picture
eco-picture: $(ECO_DIR)/eco.png

$(ECO_DIR)/eco.png: $(ECO_DIR)/final.def flow/eco_picture.py
	python3 flow/eco_picture.py --def $< --lef $(CELL_LEF) --nets $(ECO_DIR)/eco.nets --area $(ECO_PICTURE_AREA) \
		$$(sed 's/#.*//' $(ECO) | grep -o 'spare_g[0-9]*_[a-z0-9]*' | sort -u | sed 's/^/--used /') --svg $(ECO_DIR)/eco.svg
	convert $(ECO_DIR)/eco.svg $@
