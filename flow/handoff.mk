# hand-off views
HANDOFF ?= $(BUILD)/handoff
HANDOFF_LEVELS := mrc_chan oronsay_mrc
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast

SIGNOFF_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_typ := typ_1p20V_25C
REPORT_LIB_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

CHAN_LIB_typ ?= $(CHAN_VIEWS)/mrc_chan_typ.lib

# The standalone constraints must time the routed layout like the project's own constraints, in
# one timer and on one extraction, within 10 ps at the slow corner, where they are written, and
# within 25 ps at typ and fast. Each port budget is written against the one register that lay
# nearest the mean clock arrival at the slow corner, while the project's constraints choose that
# register again at every corner. At the top the slow corner's register lies 19 ps from the fast
# corner's mean on clk_smp, which moves the worst setup of the scan inputs by as much.
HANDOFF_TOLERANCE_slow := 0.010
HANDOFF_TOLERANCE_typ := 0.025
HANDOFF_TOLERANCE_fast := 0.025

# the weight latency report, handed over once its target exists
WEIGHT_LATENCY_TARGET := weight-latency-report
WEIGHT_LATENCY_REPORT ?= $(BUILD)/reports/weight_latency.rst

handoff_spef = $(firstword $(wildcard $(BUILD)/signoff/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef) \
	$(wildcard $(BUILD)/$(1)/final_$(2).spef))
handoff_lib_views = $(foreach c,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(c).lib)
handoff_records = $(foreach c,$(HANDOFF_CORNERS),$(BUILD)/oronsay_mrc/views/oronsay_mrc_$(c).dec_clk.txt)
standalone_sdc = $(BUILD)/$(1)/views/$(1).$(2).standalone.sdc
latency_reports = $(foreach c,$(TIMING_CORNERS),$(REPORT_ROOT)/$(1)/reports/clocks.$(c).rpt)
crossing_report = $(REPORT_ROOT)/$(1)/reports/crossings.rst

# standalone constraints, one file a level and mode, and the project's own slack at each corner
# They are written from the slow corner's sign-off extraction, which must exist.
reference_of = $(BUILD)/$(1)/views/$(1).$(2).$(3).reference.txt
define standalone_rule
$(call reference_of,$(1),$(2),$(3)): $(BUILD)/$(1)/final.def $(SDC_$(1)) $(call mode_sdc,$(1),$(2)) checks/handoff_sdc.tcl \
		$(call timing_libs,$(1),$(3)) $(call timing_lefs,$(1))
	$$(call need_files,$(call signed_spef_of,$(1),$(3)))
	@mkdir -p $$(@D)
	LEVEL=$(1) DEF=$(BUILD)/$(1)/final.def LEFS="$(call timing_lefs,$(1))" LIBS="$(call timing_libs,$(1),$(3))" \
		SPEF=$(call signed_spef_of,$(1),$(3)) SDC=$(call mode_sdc,$(1),$(2)) REFERENCE_OUT=$$@ \
		OUT=$(if $(filter slow,$(3)),$(call standalone_sdc,$(1),$(2))) \
		$(handoff_writer) checks/handoff_sdc.tcl > $$(basename $$@).log 2>&1 || (tail -20 $$(basename $$@).log; exit 1)
	@grep '^reference:\|^standalone constraints:' $$(basename $$@).log
endef
$(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
	$(eval $(call standalone_rule,$(l),$(m),$(c))))))
$(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),$(eval $(call standalone_sdc,$(l),$(m)): $(call reference_of,$(l),$(m),slow))))
handoff_references = $(foreach l,$(HANDOFF_LEVELS),$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),\
	$(call reference_of,$(l),$(m),$(c)))))

# The reports are redone only when a level's layout, parasitics or views change. A report that
# shows a missed limit is still handed over as it stands.
report_inputs = $(BUILD)/$(1)/final.def $(foreach c,$(TIMING_CORNERS),$(call report_spef_of,$(1),$(c))) $(SDC_$(1)) \
	$(if $(filter oronsay_mrc,$(1)),$(CHAN_LEF) $(CHAN_LIB_slow) $(CHAN_LIB_fast))

define report_rules
$(call latency_reports,$(1)) &: $(call report_inputs,$(1)) checks/clock_report.tcl checks/timing_setup.tcl
	$(STEP_MAKE) clock-report-$(1) || echo "handoff: the latency report of $(1) shows a missed limit"
	test -s $(word 1,$(call latency_reports,$(1))) && test -s $(word 2,$(call latency_reports,$(1)))

$(call crossing_report,$(1)): $(call report_inputs,$(1)) checks/crossing_report.tcl checks/timing_setup.tcl
	$(STEP_MAKE) crossing-report-$(1) || echo "handoff: the crossing report of $(1) shows a miss"
	test -s $$@
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call report_rules,$(l))))

handoff_inputs = $(foreach l,$(HANDOFF_LEVELS),$(BUILD)/$(l)/final.gds $(BUILD)/$(l)/final.v $(BUILD)/$(l)/views/$(l).lef \
	$(call handoff_lib_views,$(l)) $(foreach m,$(HANDOFF_MODES),$(call standalone_sdc,$(l),$(m))) \
	$(call latency_reports,$(l)) $(call crossing_report,$(l))) $(handoff_records) $(handoff_references)

TYP_SPEF_REASON := neither a sign-off run nor the routing stage has extracted this level at this corner
WEIGHT_LATENCY_REASON := make has no target $(WEIGHT_LATENCY_TARGET) yet

.PHONY: handoff-level handoff-views handoff-readback handoff-readback-case abstract-readback-case

handoff-views: $(handoff_inputs)
	rm -rf $(HANDOFF)
	mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	@rm -f $(HANDOFF).missing
	for level in $(HANDOFF_LEVELS); do \
		cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
		cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level/$$level.v; \
		cp $(BUILD)/$$level/views/$$level.lef $(HANDOFF)/$$level/; \
		for corner in $(HANDOFF_CORNERS); do cp $(BUILD)/$$level/views/$${level}_$$corner.lib $(HANDOFF)/$$level/; done; \
		for mode in $(HANDOFF_MODES); do cp $(BUILD)/$$level/views/$$level.$$mode.standalone.sdc $(HANDOFF)/$$level/$$level.$$mode.sdc; done; \
		cat $(REPORT_ROOT)/$$level/reports/clocks.slow.rpt $(REPORT_ROOT)/$$level/reports/clocks.fast.rpt > $(HANDOFF)/$$level/$${level}_latency.rpt; \
		cp $(REPORT_ROOT)/$$level/reports/crossings.rst $(HANDOFF)/$$level/$${level}_crossings.rst; \
	done
	$(foreach l,$(HANDOFF_LEVELS),$(foreach c,$(HANDOFF_CORNERS),\
		$(if $(call handoff_spef,$(l),$(c)),cp $(call handoff_spef,$(l),$(c)) $(HANDOFF)/$(l)/$(l)_$(c).spef;,\
		echo "not built  $(l)/$(l)_$(c).spef  $(TYP_SPEF_REASON)" >> $(HANDOFF).missing;)))
	cp $(handoff_records) $(HANDOFF)/oronsay_mrc/
	if $(MAKE) -n $(WEIGHT_LATENCY_TARGET) > /dev/null 2>&1; then \
		$(STEP_MAKE) $(WEIGHT_LATENCY_TARGET) && cp $(WEIGHT_LATENCY_REPORT) $(HANDOFF)/oronsay_mrc/oronsay_mrc_weight_latency.rst; \
	else echo "not built  oronsay_mrc/oronsay_mrc_weight_latency.rst  $(WEIGHT_LATENCY_REASON)" >> $(HANDOFF).missing; fi

	cd $(HANDOFF) && find . -type f ! -name manifest.txt | sed 's|^\./||' | sort | xargs sha256sum > manifest.txt
	test ! -f $(HANDOFF).missing || { cat $(HANDOFF).missing >> $(HANDOFF)/manifest.txt; rm $(HANDOFF).missing; }
	@cat $(HANDOFF)/manifest.txt

# read-back
# Each view is read once by the program that would use it. A step that fails, or a log that
# holds an error or a warning on the parasitics, fails the read-back after every step has run.
READBACK = $(HANDOFF)/readback
readback_libs = $(REPORT_LIB_$(2)) $(foreach m,$(MACROS_$(1)),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(2)).lib) \
	$(if $(filter oronsay_mrc,$(1)),$(HANDOFF)/mrc_chan/mrc_chan_$(2).lib)
readback_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach m,$(MACROS_$(1)),$(SRAM_DIR)/lef/$(m).lef) \
	$(if $(filter oronsay_mrc,$(1)),$(HANDOFF)/mrc_chan/mrc_chan.lef)

# one step a target, so that make -k runs every step and fails if one did
readback_check = ! grep -qE '^(\[ERROR|Error)|Warning.*\.spef' $(READBACK)/$(1).log
define readback_rule
readback-$(1):
	@mkdir -p $(READBACK)
	@if $(2) > $(READBACK)/$(1).log 2>&1 && $(call readback_check,$(1)); then echo "pass  $(1)" > $(READBACK)/$(1).result; \
	else echo "FAIL  $(1)" > $(READBACK)/$(1).result; fi
	@cat $(READBACK)/$(1).result; grep -q '^pass' $(READBACK)/$(1).result || { tail -8 $(READBACK)/$(1).log; exit 1; }
endef

define readback_level
$(eval $(call readback_rule,$(1).gds,$(PYTHON_EXE) checks/handoff_gds.py --gds $(HANDOFF)/$(1)/$(1).gds --top $(1) \
	--lef $(HANDOFF)/$(1)/$(1).lef))
$(eval $(call readback_rule,$(1).views,LEVEL=$(1) LEFS="$(call readback_lefs,$(1))" LEF=$(HANDOFF)/$(1)/$(1).lef \
	LIBS="$(call readback_libs,$(1),slow)" NETLIST=$(HANDOFF)/$(1)/$(1).v $(handoff_router) checks/handoff_views.tcl))
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call readback_rule,$(1)_$(c).lib,LEVEL=$(1) LIB=$(HANDOFF)/$(1)/$(1)_$(c).lib \
	TOLERANCE=$(HANDOFF_TOLERANCE_slow) REPORT=$(READBACK)/$(1)_$(c).lib.txt \
	$(if $(filter oronsay_mrc,$(1)),RECORD=$(HANDOFF)/oronsay_mrc/oronsay_mrc_$(c).dec_clk.txt) \
	$(handoff_timer) checks/handoff_liberty.tcl)))
$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),$(eval $(call readback_rule,$(1).$(m).$(c),LEVEL=$(1) MODE=$(m) \
	CORNER=$(SIGNOFF_CORNER_$(c)) LIBS="$(call readback_libs,$(1),$(c))" NETLIST=$(HANDOFF)/$(1)/$(1).v \
	SPEF=$(HANDOFF)/$(1)/$(1)_$(c).spef SDC=$(HANDOFF)/$(1)/$(1).$(m).sdc REFERENCE=$(call reference_of,$(1),$(m),$(c)) \
	SIGNOFF_REPORT=$(BUILD)/signoff/$(1)/report.json TOLERANCE=$(HANDOFF_TOLERANCE_$(c)) \
	$(handoff_timer) checks/handoff_readback.tcl))))
endef
$(foreach l,$(HANDOFF_LEVELS),$(eval $(call readback_level,$(l))))

# antenna values of the partition's abstract, as the top's router reads them
abstract_readback = LEVEL=mrc_chan LEFS="$(TECH_LEF) $(CELL_LEF)" LEF=$(1) $(handoff_router) flow/abstract_readback.tcl
$(eval $(call readback_rule,mrc_chan.antenna,$(call abstract_readback,$(HANDOFF)/mrc_chan/mrc_chan.lef)))

READBACK_STEPS := $(foreach l,$(HANDOFF_LEVELS),readback-$(l).gds readback-$(l).views \
	$(foreach c,$(HANDOFF_CORNERS),readback-$(l)_$(c).lib) \
	$(foreach m,$(HANDOFF_MODES),$(foreach c,$(HANDOFF_CORNERS),readback-$(l).$(m).$(c)))) \
	readback-mrc_chan.antenna
.PHONY: $(READBACK_STEPS)

handoff-readback:
	@rm -rf $(READBACK)
	@status=0; $(STEP_MAKE) -k $(READBACK_STEPS) || status=1; \
	cat $(READBACK)/*.result > $(READBACK)/summary.txt; \
	grep -h '^readback:' $(READBACK)/*.log | sort > $(READBACK)/slack.txt; \
	cat $(READBACK)/slack.txt; exit $$status

# hand-off of the levels that this build tree holds, for one product; make handoff runs it in the
# tree of the changed top
handoff-level: handoff-views
	$(STEP_MAKE) handoff-readback
	$(STEP_MAKE) handoff-readback-case
	cat $(READBACK)/summary.txt $(READBACK)/slack.txt > $(HANDOFF)/readback.txt
	cd $(HANDOFF) && sha256sum readback.txt >> manifest.txt

# The read-back must fail on constraints whose weight budget at the partition moved by 0.1 ns.
HANDOFF_CASE := $(REPORT_ROOT)/checks/handoff_shifted_budget
handoff-readback-case:
	$(call need_files,$(HANDOFF)/mrc_chan/mrc_chan.func.sdc $(HANDOFF)/mrc_chan/mrc_chan.v $(HANDOFF)/mrc_chan/mrc_chan_slow.spef)
	@mkdir -p $(HANDOFF_CASE)
	python3 tests/cases/handoff_shifted_budget/make_case.py $(HANDOFF)/mrc_chan/mrc_chan.func.sdc $(HANDOFF_CASE)/mrc_chan.func.sdc
	! LEVEL=mrc_chan MODE=func CORNER=$(SIGNOFF_CORNER_slow) LIBS="$(call readback_libs,mrc_chan,slow)" \
		NETLIST=$(HANDOFF)/mrc_chan/mrc_chan.v SPEF=$(HANDOFF)/mrc_chan/mrc_chan_slow.spef SDC=$(HANDOFF_CASE)/mrc_chan.func.sdc \
		REFERENCE=$(call reference_of,mrc_chan,func,slow) SIGNOFF_REPORT=$(BUILD)/signoff/mrc_chan/report.json \
		TOLERANCE=$(HANDOFF_TOLERANCE_slow) \
		$(handoff_timer) checks/handoff_readback.tcl > $(HANDOFF_CASE)/readback.log 2>&1
	grep '^readback:' $(HANDOFF_CASE)/readback.log

# The antenna read-back must fail on an abstract in which one input pin has lost its values.
ABSTRACT_CASE := $(REPORT_ROOT)/checks/abstract_no_antenna
abstract-readback-case:
	$(call need_files,$(CHAN_LEF))
	@mkdir -p $(ABSTRACT_CASE)
	python3 tests/cases/abstract_no_antenna/make_case.py $(CHAN_LEF) $(ABSTRACT_CASE)/mrc_chan.lef
	! $(call abstract_readback,$(ABSTRACT_CASE)/mrc_chan.lef) > $(ABSTRACT_CASE)/readback.log 2>&1
	grep ' 1 without either' $(ABSTRACT_CASE)/readback.log

# Every TopMetal1 shape of the partition's GDS must be a pin or an obstruction of its abstract,
# and the check must fail on the abstract without its TopMetal1 obstructions.
.PHONY: abstract-straps abstract-straps-case
abstract_straps = $(PYTHON_EXE) checks/abstract_straps.py --gds $(BUILD)/mrc_chan/final.gds --lef $(1) --cell mrc_chan

abstract-straps: $(CHAN_LEF) $(BUILD)/mrc_chan/final.gds
	$(call abstract_straps,$(CHAN_LEF))

STRAPS_CASE := $(REPORT_ROOT)/checks/abstract_hidden_strap
abstract-straps-case: $(CHAN_LEF) $(BUILD)/mrc_chan/final.gds
	@mkdir -p $(STRAPS_CASE)
	python3 tests/cases/abstract_hidden_strap/make_case.py $(CHAN_LEF) $(STRAPS_CASE)/mrc_chan.lef
	! $(call abstract_straps,$(STRAPS_CASE)/mrc_chan.lef) > $(STRAPS_CASE)/straps.log 2>&1
	grep '^abstract-straps: FAIL, 1 areas of TopMetal1 not in the abstract' $(STRAPS_CASE)/straps.log

# Both products are handed off, each in a make of its own, the grade's into build/handoff and
# the derivative's into build/d2k/handoff, and the run fails when either fails. PRODUCT=d2k
# hands off the derivative alone.
ifeq ($(PRODUCT),d2k)
handoff: handoff-level
else
handoff:
	@status=0; $(MAKE) --no-print-directory PRODUCT=g150 handoff-level || status=1; \
		$(MAKE) --no-print-directory PRODUCT=d2k handoff-level || status=1; \
		echo "handoff: grade in build/handoff, derivative in build/d2k/handoff"; exit $$status
endif
