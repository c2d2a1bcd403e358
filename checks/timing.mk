include tools/timing_checks.mk

TIMING_LEVELS := mrc_chan oronsay_mrc
TIMING_CORNERS := slow fast
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
LIB_slow = $(LIB_SLOW)
LIB_fast = $(LIB_FAST)

# The reports read the cell Liberty of the open flow's platform, which the sign-off command
# times with. The kit's own copy is a later revision and reads up to 50 ps apart.
REPORT_LIB_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
REPORT_LIB_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

# reports go beside each level's layout unless REPORT_ROOT names another folder
REPORT_ROOT ?= $(BUILD)

# partition views at the top
CHAN_VIEWS ?= $(BUILD)/mrc_chan/views
CHAN_LEF ?= $(CHAN_VIEWS)/mrc_chan.lef
CHAN_LIB_slow ?= $(CHAN_VIEWS)/mrc_chan_slow.lib
CHAN_LIB_fast ?= $(CHAN_VIEWS)/mrc_chan_fast.lib

# The latest layout of a level is timed: the routed one where it exists, else the clock tree's,
# else the placed one. Its parasitics are read where the routing stage has written them.
LAYOUT_STAGES := final route cts place
layout_of = $(firstword $(wildcard $(foreach stage,$(LAYOUT_STAGES),$(BUILD)/$(1)/$(stage).def)) $(BUILD)/$(1)/place.def)
spef_of = $(BUILD)/$(1)/final_$(2).spef

# The clock and crossing reports take the sign-off run's extraction of the level where it exists,
# because the routing stage writes one nominal extraction for both corners.
signed_spef_of = $(BUILD)/signoff/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef
report_spef_of = $(firstword $(wildcard $(call signed_spef_of,$(1),$(2))) $(call spef_of,$(1),$(2)))

timing_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach m,$(MACROS_$(1)),$(SRAM_DIR)/lef/$(m).lef) \
	$(if $(filter oronsay_mrc,$(1)),$(CHAN_LEF))
timing_libs = $(REPORT_LIB_$(2)) $(foreach m,$(MACROS_$(1)),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(2)).lib) \
	$(if $(filter oronsay_mrc,$(1)),$(CHAN_LIB_$(2)))

timing_env = DESIGN=$(1) CORNER=$(2) DEF=$(call layout_of,$(1)) SPEF=$(call report_spef_of,$(1),$(2)) \
	LEFS="$(call timing_lefs,$(1))" LIBS="$(call timing_libs,$(1),$(2))" SIGNOFF_REPORT=$(BUILD)/signoff/$(1)/report.json

# fails and names every input that is missing
need_files = @missing="$(strip $(foreach f,$(1),$(if $(wildcard $(f)),,$(f))))"; \
	if [ -n "$$missing" ]; then echo "missing: $$missing"; exit 1; fi

# constraints of a level in one mode, constraints/LEVEL.MODE.sdc unless the product names its own
# file in SDC_LEVEL_MODE
mode_sdc = $(or $(SDC_$(1)_$(2)),constraints/$(1).$(2).sdc)

# one session: script, level, corner, mode, report
timing_session = $(call timing_env,$(2),$(3)) SDC=$(call mode_sdc,$(2),$(4)) REPORT=$(5) \
	$(timing_run) $(1) > $(basename $(5)).log 2>&1

show_report = if [ -s $(1) ]; then cat $(1); else tail -20 $(basename $(1)).log; fi

.PHONY: clock-report-mrc_chan clock-report-oronsay_mrc crossing-report-mrc_chan crossing-report-oronsay_mrc crossing-report-case \
	flat-timing flat-timing-case tm2-spacing tm2-spacing-case top-floorplan top-floorplan-case

# insertion delay and skew, a session for each corner
$(addprefix clock-report-,$(TIMING_LEVELS)): clock-report-%:
	$(call need_files,$(call layout_of,$*) $(foreach c,$(TIMING_CORNERS),$(call timing_libs,$*,$(c))) $(call timing_lefs,$*))
	@mkdir -p $(REPORT_ROOT)/$*/reports
	@status=0; for corner in $(TIMING_CORNERS); do \
		rm -f $(REPORT_ROOT)/$*/reports/clocks.$$corner.rpt; \
		case $$corner in \
		slow) $(call timing_session,checks/clock_report.tcl,$*,slow,func,$(REPORT_ROOT)/$*/reports/clocks.slow.rpt) || status=1 ;; \
		fast) $(call timing_session,checks/clock_report.tcl,$*,fast,func,$(REPORT_ROOT)/$*/reports/clocks.fast.rpt) || status=1 ;; \
		esac; \
		$(call show_report,$(REPORT_ROOT)/$*/reports/clocks.$$corner.rpt); \
	done; exit $$status

# crossing paths per clock pair in the func mode
$(addprefix crossing-report-,$(TIMING_LEVELS)): crossing-report-%:
	$(call need_files,$(call layout_of,$*) $(foreach c,$(TIMING_CORNERS),$(call timing_libs,$*,$(c))) $(call timing_lefs,$*))
	@mkdir -p $(REPORT_ROOT)/$*/reports
	@status=0; rm -f $(REPORT_ROOT)/$*/reports/crossings.*; \
	TITLE="Crossing paths of $*" $(call timing_session,checks/crossing_report.tcl,$*,slow,func,$(REPORT_ROOT)/$*/reports/crossings.slow.rst) || status=1; \
	$(call timing_session,checks/crossing_report.tcl,$*,fast,func,$(REPORT_ROOT)/$*/reports/crossings.fast.rst) || status=1; \
	for corner in $(TIMING_CORNERS); do \
		sed -n '/^launch/,$$p' $(REPORT_ROOT)/$*/reports/crossings.$$corner.log; \
		cat $(REPORT_ROOT)/$*/reports/crossings.$$corner.rst >> $(REPORT_ROOT)/$*/reports/crossings.rst 2>/dev/null; \
	done; exit $$status

# the report must fail on a false path and an unexplained multicycle between two sample clocks
CROSSING_CASE := tests/cases/crossing_false_path/mrc_chan.func.sdc
CROSSING_CASE_REPORT = $(REPORT_ROOT)/checks/crossing_false_path/crossings.slow.rst

crossing-report-case:
	$(call need_files,$(call layout_of,mrc_chan) $(call timing_libs,mrc_chan,slow) $(call timing_lefs,mrc_chan))
	@mkdir -p $(dir $(CROSSING_CASE_REPORT))
	@if $(call timing_env,mrc_chan,slow) SDC=$(CROSSING_CASE) REPORT=$(CROSSING_CASE_REPORT) $(timing_run) \
		checks/crossing_report.tcl > $(basename $(CROSSING_CASE_REPORT)).log 2>&1; then \
		echo "crossing report passed on $(CROSSING_CASE)"; exit 1; fi
	@grep -q 'set_false_path -setup -from \[get_clocks {clk_smp}\] -to \[get_clocks {clk_half}\]' $(CROSSING_CASE_REPORT)
	@grep -q 'set_multicycle_path -hold' $(CROSSING_CASE_REPORT)
	@grep '^crossing report' $(basename $(CROSSING_CASE_REPORT)).log

# flat timing of the top with the partitions' own netlists and parasitics
FLAT_DIR = $(REPORT_ROOT)/oronsay_mrc/reports
FLAT_TOP_NETLIST ?= $(BUILD)/oronsay_mrc/final.v
FLAT_CHAN_NETLIST ?= $(BUILD)/mrc_chan/final.v
flat_spefs = $(call spef_of,oronsay_mrc,$(1)) $(call spef_of,mrc_chan,$(1))
flat_libs = $(LIB_$(1)) $(foreach m,$(MACROS_oronsay_mrc),$(SRAM_DIR)/lib/$(m)_$(SRAM_CORNER_$(1)).lib)
flat_lefs = $(TECH_LEF) $(CELL_LEF) $(foreach m,$(MACROS_oronsay_mrc),$(SRAM_DIR)/lef/$(m).lef)
flat_env = DESIGN=oronsay_mrc CORNER=$(1) MODE=$(2) SDC=constraints/oronsay_mrc.$(2).sdc \
	NETLISTS="$(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST)" LIBS="$(call flat_libs,$(1))" LEFS="$(flat_lefs)" \
	TOP_SPEF=$(call spef_of,oronsay_mrc,$(1)) CHAN_SPEF=$(call spef_of,mrc_chan,$(1)) PARTITIONS="u_chan0 u_chan1 u_chan2 u_chan3"
flat_session = $(call flat_env,$(1),$(2)) \
	REPORT=$(FLAT_DIR)/flat.$(2).$(1).rpt $(timing_run) checks/flat_timing.tcl > $(FLAT_DIR)/flat.$(2).$(1).log 2>&1

flat-timing:
	$(call need_files,$(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST) $(foreach c,$(TIMING_CORNERS),$(call flat_spefs,$(c)) $(call flat_libs,$(c))))
	@mkdir -p $(FLAT_DIR)
	@status=0; for run in func.slow func.fast shift.slow shift.fast; do \
		rm -f $(FLAT_DIR)/flat.$$run.rpt; \
		case $$run in \
		func.slow) $(call flat_session,slow,func) || status=1 ;; \
		func.fast) $(call flat_session,fast,func) || status=1 ;; \
		shift.slow) $(call flat_session,slow,shift) || status=1 ;; \
		shift.fast) $(call flat_session,fast,shift) || status=1 ;; \
		esac; \
		$(call show_report,$(FLAT_DIR)/flat.$$run.rpt); \
	done; exit $$status

# The check must fail where hold stays positive but under its target.
FLAT_CASE := tests/cases/flat_hold_margin/oronsay_mrc.shift.sdc
flat-timing-case:
	$(call need_files,$(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST) $(call flat_spefs,fast) $(call flat_libs,fast))
	@mkdir -p $(FLAT_DIR)
	! $(call flat_env,fast,shift) SDC=$(FLAT_CASE) REPORT=$(FLAT_DIR)/flat_case.rpt $(timing_run) checks/flat_timing.tcl \
		> $(FLAT_DIR)/flat_case.log 2>&1
	grep 'FAIL, [0-9]* endpoints under the target' $(FLAT_DIR)/flat_case.rpt

# the weight path from the strip's clk_qtr registers into each partition, flat, at both corners
.PHONY: weight-path

weight-path:
	$(call need_files,$(FLAT_TOP_NETLIST) $(FLAT_CHAN_NETLIST) $(foreach c,$(TIMING_CORNERS),$(call flat_spefs,$(c)) $(call flat_libs,$(c))))
	@mkdir -p $(FLAT_DIR)
	@status=0; for corner in $(TIMING_CORNERS); do \
		report=$(FLAT_DIR)/weight_path.$$corner.rpt; rm -f $$report; \
		case $$corner in \
		slow) $(call flat_env,slow,func) REPORT=$$report $(timing_run) checks/weight_path.tcl > $(FLAT_DIR)/weight_path.$$corner.log 2>&1 || status=1 ;; \
		fast) $(call flat_env,fast,func) REPORT=$$report $(timing_run) checks/weight_path.tcl > $(FLAT_DIR)/weight_path.$$corner.log 2>&1 || status=1 ;; \
		esac; \
		$(call show_report,$$report); \
	done; exit $$status

# clk_smp and clk_half at the partitions' pins, each corner and mode in a session of its own
WINDOW_DIR = $(REPORT_ROOT)/oronsay_mrc/reports
WINDOW_RUNS := func.slow func.fast shift.slow shift.fast
window_session = $(call timing_env,oronsay_mrc,$(2)) MODE=$(1) SDC=constraints/oronsay_mrc.$(1).sdc \
	PARTITION_SDC=$(3) REPORT=$(4) $(timing_run) checks/clock_window.tcl > $(basename $(4)).log 2>&1
window_runs = status=0; for run in $(WINDOW_RUNS); do \
		mode=$${run%.*}; corner=$${run\#*.}; report=$(1)/window.$$run.rpt; rm -f $$report; \
		sdc=$(2); sdc=$${sdc:-constraints/mrc_chan.$$mode.sdc}; \
		case $$corner in \
		slow) $(call window_session,$$mode,slow,$$sdc,$$report) || status=1 ;; \
		fast) $(call window_session,$$mode,fast,$$sdc,$$report) || status=1 ;; \
		esac; \
		$(call show_report,$$report); \
	done

.PHONY: clock-window clock-window-case

clock-window:
	$(call need_files,$(call layout_of,oronsay_mrc) $(foreach c,$(TIMING_CORNERS),$(call timing_libs,oronsay_mrc,$(c))))
	@mkdir -p $(WINDOW_DIR)
	@$(call window_runs,$(WINDOW_DIR),); exit $$status

# the check must fail against partition constraints that keep only the plain 50 ps
clock-window-case:
	@mkdir -p $(REPORT_ROOT)/checks/window_plain_uncertainty
	python3 tests/cases/window_plain_uncertainty/make_case.py constraints/mrc_chan.func.sdc \
		$(REPORT_ROOT)/checks/window_plain_uncertainty/mrc_chan.sdc
	@$(call window_runs,$(REPORT_ROOT)/checks/window_plain_uncertainty,$(REPORT_ROOT)/checks/window_plain_uncertainty/mrc_chan.sdc); \
		test $$status -ne 0 && grep -q '^u_chan0 .* FAIL' $(REPORT_ROOT)/checks/window_plain_uncertainty/window.func.slow.rpt

# TopMetal2 spacing of the top, from its GDS or, before one exists, its power straps
TM2_GDS ?= $(BUILD)/oronsay_mrc/final.gds
TM2_DEF = $(call layout_of,oronsay_mrc)
tm2_layout = $(if $(wildcard $(TM2_GDS)),--gds $(TM2_GDS),--def $(TM2_DEF))

tm2-spacing:
	$(PYTHON_EXE) checks/tm2_spacing.py $(tm2_layout)

# the check must fail on two wide straps 4 um apart
tm2-spacing-case:
	@mkdir -p $(REPORT_ROOT)/checks/tm2_close_straps
	$(PYTHON_EXE) tests/cases/tm2_close_straps/make_case.py $(REPORT_ROOT)/checks/tm2_close_straps/straps.gds
	! $(PYTHON_EXE) checks/tm2_spacing.py --gds $(REPORT_ROOT)/checks/tm2_close_straps/straps.gds

# the top's floorplan figures
TOP_FLOORPLAN_LEFS = $(TECH_LEF) $(CELL_LEF) $(foreach m,$(MACROS_oronsay_mrc),$(SRAM_DIR)/lef/$(m).lef) $(CHAN_LEF)

# The placed layout is read, because the fillers of the routed one would count as cells.
top-floorplan:
	$(call need_files,$(BUILD)/oronsay_mrc/place.def $(TOP_FLOORPLAN_LEFS))
	python3 checks/top_floorplan.py --def $(BUILD)/oronsay_mrc/place.def $(foreach f,$(TOP_FLOORPLAN_LEFS),--lef $(f))

# the check must fail on a channel widened past 40 um
top-floorplan-case:
	$(call need_files,$(BUILD)/oronsay_mrc/place.def $(TOP_FLOORPLAN_LEFS))
	@mkdir -p $(REPORT_ROOT)/checks/top_wide_channel
	python3 tests/cases/top_wide_channel/make_case.py $(BUILD)/oronsay_mrc/place.def $(REPORT_ROOT)/checks/top_wide_channel/place.def
	! python3 checks/top_floorplan.py --def $(REPORT_ROOT)/checks/top_wide_channel/place.def $(foreach f,$(TOP_FLOORPLAN_LEFS),--lef $(f))
