# top level: the four partitions stand in as macros, from their LEF and timing views

TOP_DIR := $(BUILD)/oronsay_mrc
TOP_SDC := constraints/oronsay_mrc.func.sdc constraints/oronsay_mrc.common.sdc
SHIFT_SDC := constraints/oronsay_mrc.shift.sdc
TOP_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist

# The top's own units keep their hierarchy, so that the floorplan can fence each by instance.
TOP_UNITS := mrc_align_ctrl mrc_weight_engine mrc_combiner mrc_output_buffer mrc_ahb_regs

# partition views
# The views are read where the partition's flow writes them and are summed into every stage's
# list, so a new view redoes the stages that read it. They are no prerequisites, because a build
# of the top must never rewrite them.
CHAN_VIEWS ?= $(BUILD)/mrc_chan/views
CHAN_LEF ?= $(CHAN_VIEWS)/mrc_chan.lef
CHAN_LIB_SLOW ?= $(CHAN_VIEWS)/mrc_chan_slow.lib
CHAN_LIB_FAST ?= $(CHAN_VIEWS)/mrc_chan_fast.lib
CHAN_GDS ?= $(BUILD)/mrc_chan/final.gds
TOP_VIEWS = $(CHAN_LEF) $(wildcard $(CHAN_LIB_SLOW) $(CHAN_LIB_FAST))
# The flat hold repair reads the partition's netlist and parasitics at the fast corner as well.
TOP_FLAT_PARTITION = $(BUILD)/mrc_chan/final.v $(BUILD)/mrc_chan/final_fast.spef

define top_sums
	@mkdir -p $(@D)
	@test -f $(CHAN_LEF) || (echo "$(CHAN_LEF) not found, run make views-mrc_chan"; exit 1)
	@sha256sum $(filter-out FORCE,$^) $(TOP_VIEWS) $(1) flow/rc.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

top_env = DESIGN=oronsay_mrc BUILD_DIR=$(TOP_DIR) SDC=$(firstword $(TOP_SDC)) MACROS="$(TOP_SRAM)"$(if $(TOP_SETTINGS), TOP_SETTINGS=$(TOP_SETTINGS)) \
	CHAN_LEF=$(CHAN_LEF) CHAN_LIB_SLOW=$(wildcard $(CHAN_LIB_SLOW)) CHAN_LIB_FAST=$(wildcard $(CHAN_LIB_FAST))

.PHONY: synth-oronsay_mrc floorplan-oronsay_mrc scan-oronsay_mrc pdn-oronsay_mrc place-oronsay_mrc cts-oronsay_mrc \
	route-oronsay_mrc hold-oronsay_mrc gds-oronsay_mrc picture-oronsay_mrc congestion-oronsay_mrc FORCE
FORCE:

synth-oronsay_mrc: $(TOP_DIR)/synth.v
floorplan-oronsay_mrc: $(TOP_DIR)/floorplan.odb
scan-oronsay_mrc: $(TOP_DIR)/scan.odb
pdn-oronsay_mrc: $(TOP_DIR)/pdn.odb
place-oronsay_mrc: $(TOP_DIR)/place.odb
cts-oronsay_mrc: $(TOP_DIR)/cts.odb $(TOP_DIR)/cts.rpt
route-oronsay_mrc: $(TOP_DIR)/final.odb
hold-oronsay_mrc: $(TOP_DIR)/final.odb
gds-oronsay_mrc: $(TOP_DIR)/final.gds
picture-oronsay_mrc: $(TOP_DIR)/final.png $(TOP_DIR)/place.png
congestion-oronsay_mrc: $(TOP_DIR)/route.congestion.png

# synthesis, partitions as black boxes
$(TOP_DIR)/synth.sum: $(RTL_oronsay_mrc) $(TOP_SDC) tools/synth.tcl flow/top.mk $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) FORCE
	$(sums)
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sum
	DESIGN=oronsay_mrc OUT_DIR=$(TOP_DIR) SDC=$(firstword $(TOP_SDC)) MACROS="$(TOP_SRAM)" RTL="$(RTL_oronsay_mrc)" \
		KEEP_MODULES="$(TOP_UNITS)" BLACKBOXES=mrc_chan $(synth_run) > $(TOP_DIR)/synth.log 2>&1 \
		|| (tail -30 $(TOP_DIR)/synth.log; exit 1)
	@touch $@
	@grep -A3 '^cells' $(TOP_DIR)/synth.rpt | head -4

# layout stages
$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/synth.v $(TECH_LEF) $(CELL_LEF) $(LIB_SLOW) $(LIB_FAST) flow/top_floorplan.tcl $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(top_sums)
$(TOP_DIR)/scan.sum: $(TOP_DIR)/floorplan.odb flow/top_scan.tcl FORCE
	$(top_sums)
$(TOP_DIR)/pdn.sum: $(TOP_DIR)/scan.odb flow/top_pdn.tcl FORCE
	$(top_sums)
$(TOP_DIR)/place.sum: $(TOP_DIR)/pdn.odb flow/top_place.tcl flow/ties.tcl flow/spares.tcl $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(top_sums)
$(TOP_DIR)/cts.sum: $(TOP_DIR)/place.odb flow/top_cts.tcl tools/net_layers.tcl flow/top_reset_climbs.tcl flow/top_timing.tcl $(TOP_SETTINGS) $(TOP_SDC) FORCE
	$(top_sums)
$(TOP_DIR)/route.sum: $(TOP_DIR)/cts.odb flow/top_route.tcl flow/top_timing.tcl $(TOP_SDC) FORCE
	$(top_sums)
$(TOP_DIR)/hold.sum: $(TOP_DIR)/route.odb flow/top_hold.tcl flow/top_last_hold.tcl flow/top_flat_hold.tcl checks/flat_session.tcl \
		flow/top_diodes.tcl tools/net_layers.tcl flow/top_diode_join.tcl flow/top_diode_timing.tcl flow/top_timing.tcl $(SHIFT_SDC) $(TOP_SDC) FORCE
	$(call top_sums,$(TOP_FLAT_PARTITION))

# Repair after the tree and on the routes looks at the slow and the fast corner in one session.
# The results are then taken in a session for each corner, because divided and forwarded clocks
# mix the corners' latencies in a session with both.
TOP_CORNERS_cts := slow fast
TOP_CORNERS_route := slow fast
TOP_CORNERS_hold := slow fast

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/scan.odb $(TOP_DIR)/pdn.odb $(TOP_DIR)/place.odb $(TOP_DIR)/cts.odb: $(TOP_DIR)/%.odb: $(TOP_DIR)/%.sum
	$(top_env) CORNERS="$(TOP_CORNERS_$*)" $(pnr_run) -log $(TOP_DIR)/$*.log flow/top_$*.tcl > /dev/null 2>&1 \
		|| (tail -30 $(TOP_DIR)/$*.log; exit 1)
	@touch $@
	@cat $(TOP_DIR)/$*.summary.rpt 2>/dev/null || true
$(TOP_DIR)/place.v: $(TOP_DIR)/place.odb ;

top_report = for corner in slow fast; do \
		$(top_env) CORNERS=$$corner STAGE=$(1) $(pnr_run) -log $(TOP_DIR)/$(1).$$corner.log flow/top_report.tcl > /dev/null 2>&1 \
		|| { tail -30 $(TOP_DIR)/$(1).$$corner.log; exit 1; }; cat $(TOP_DIR)/$(1).$$corner.rpt; done

$(TOP_DIR)/cts.rpt: $(TOP_DIR)/cts.odb flow/top_report.tcl
	@$(call top_report,cts)
	@touch $@

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sum
	$(top_env) CORNERS="$(TOP_CORNERS_route)" $(pnr_run) -log $(TOP_DIR)/route.log flow/top_route.tcl > /dev/null 2>&1 \
		|| (tail -30 $(TOP_DIR)/route.log; exit 1)
	@touch $@
	@cat $(TOP_DIR)/route.summary.rpt
$(TOP_DIR)/route.def $(TOP_DIR)/route.v $(foreach c,slow typ fast,$(TOP_DIR)/route_$(c).spef) $(TOP_DIR)/route.guides: $(TOP_DIR)/route.odb ;

# use of the gcell edges by the last global route
$(TOP_DIR)/route.congestion.png: $(TOP_DIR)/route.guides flow/top_congestion.py
	python3 flow/top_congestion.py --guides $(TOP_DIR)/route.guides --def $(TOP_DIR)/route.def --image $@

# hold repair in shift on the routed layout
# The routing stage repairs with the functional constraints only. This stage reads the shift
# constraints in a session of its own and adds hold cells where the tester clock needs them.
# The last hold misses of each mode are then mended at the fast corner alone, a session each, and
# the gates that the strict antenna deck reads over its standing ratio get a diode.
# Before the diodes, flat timing of each mode at the fast corner, with the partitions' netlists and
# parasitics, names the top's ends still under 0.1 ns, and one more session mends those the same
# way; with no such end the layout is left as it is. After the diodes the final layout is timed in
# each mode at both corners, and a miss there removes the stage's list of sums, so that the next
# make runs the stage again although the database stays for a look.
$(TOP_DIR)/final.odb: $(TOP_DIR)/hold.sum
	$(top_env) SDC=$(SHIFT_SDC) CORNERS="$(TOP_CORNERS_hold)" $(pnr_run) -log $(TOP_DIR)/hold.log flow/top_hold.tcl > /dev/null 2>&1 \
		|| (tail -30 $(TOP_DIR)/hold.log; exit 1)
	@for mode in func shift; do \
		$(top_env) SDC=constraints/oronsay_mrc.$$mode.sdc CORNERS=fast $(pnr_run) -log $(TOP_DIR)/last_hold.$$mode.log \
			flow/top_last_hold.tcl > /dev/null 2>&1 || { tail -30 $(TOP_DIR)/last_hold.$$mode.log; exit 1; }; \
		cat $(TOP_DIR)/last_hold.$$mode.rpt; done
	@for mode in func shift; do \
		$(call flat_env,fast,$$mode) REPORT=$(TOP_DIR)/flat_hold.$$mode.rpt ENDS=$(TOP_DIR)/flat_hold.$$mode.ends \
			$(timing_run) flow/top_flat_hold.tcl > $(TOP_DIR)/flat_hold.$$mode.log 2>&1 \
			|| { tail -30 $(TOP_DIR)/flat_hold.$$mode.log; exit 1; }; \
		cat $(TOP_DIR)/flat_hold.$$mode.rpt; done
	@$(top_env) SDC=constraints/oronsay_mrc.func.sdc CORNERS=fast FLAT_ENDS="$(TOP_DIR)/flat_hold.func.ends $(TOP_DIR)/flat_hold.shift.ends" \
		$(pnr_run) -log $(TOP_DIR)/flat_hold.log flow/top_last_hold.tcl > /dev/null 2>&1 \
		|| (tail -30 $(TOP_DIR)/flat_hold.log; exit 1)
	@cat $(TOP_DIR)/flat_hold.rpt
	@$(top_env) CORNERS=slow $(pnr_run) -log $(TOP_DIR)/diodes.log flow/top_diodes.tcl > /dev/null 2>&1 \
		|| (tail -30 $(TOP_DIR)/diodes.log; exit 1)
	@cat $(TOP_DIR)/diodes.rpt
	@for run in $(DIODE_TIMING_RUNS); do \
		$(call diode_timing,constraints/oronsay_mrc.$${run%.*}.sdc,$${run#*.},$(TOP_DIR)/diodes.timing.$$run.rpt) \
			|| { rm -f $(TOP_DIR)/hold.sum; exit 1; }; done
	@touch $@
	@cat $(TOP_DIR)/hold.summary.rpt
	@$(call top_report,final)
$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(foreach c,slow typ fast,$(TOP_DIR)/final_$(c).spef): $(TOP_DIR)/final.odb ;

# timing of the final layout: constraints, corner, report
DIODE_TIMING_RUNS := func.slow func.fast shift.slow shift.fast
diode_timing = $(top_env) SDC=$(1) CORNERS=$(2) REPORT=$(3) $(pnr_run) -log $(basename $(3)).log flow/top_diode_timing.tcl \
	> /dev/null 2>&1; status=$$?; if [ -s $(3) ]; then cat $(3); else tail -30 $(basename $(3)).log; fi; test $$status -eq 0

# layout with the drawings of the cells, the SRAMs and the partition
# The partition's GDS comes from its own routing, so this target fails until that exists. The
# reader looks for a relative LEF path beside the DEF, and without the partition's outline it
# mirrors u_chan1 and u_chan3 about their origin, so the partition's LEF is given in full.
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def flow/gds.py
	@test -f $(CHAN_GDS) || (echo "$(CHAN_GDS) not found, route the partition first"; exit 1)
	klayout -zz -r flow/gds.py -rd def_file=$(TOP_DIR)/final.def -rd gds_file=$@ -rd top=oronsay_mrc \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(abspath $(CHAN_LEF))" \
		-rd cells="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS_oronsay_mrc),$(SRAM_DIR)/gds/$(m).gds) $(CHAN_GDS)" \
		-rd map=$(PLATFORM_DIR)/sg13g2.map > $(TOP_DIR)/gds.log 2>&1 || (tail -30 $(TOP_DIR)/gds.log; exit 1)
	@grep '^gds:' $(TOP_DIR)/gds.log

$(TOP_DIR)/final.png $(TOP_DIR)/place.png: $(TOP_DIR)/%.png: $(TOP_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ \
		LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(CHAN_LEF)" \
		openroad -no_splash -exit flow/picture.tcl > $(TOP_DIR)/picture.log 2>&1 || (tail -30 $(TOP_DIR)/picture.log; exit 1)

# hold misses of shift and capture at the fast corner by the clocks and trees between their ends,
# on the routed layout before the shift repair, and the cells that the repair added, by class
.PHONY: test-hold-oronsay_mrc
test-hold-oronsay_mrc: $(TOP_DIR)/final.odb flow/test_hold_classes.tcl
	@for run in route:slow route:fast final:fast; do stage=$${run%:*}; corner=$${run#*:}; \
		$(top_env) SDC=$(SHIFT_SDC) CORNERS=$$corner STAGE=$$stage $(pnr_run) -log $(TOP_DIR)/test_hold.$$stage.$$corner.log \
			flow/test_hold_classes.tcl > /dev/null 2>&1 || { tail -30 $(TOP_DIR)/test_hold.$$stage.$$corner.log; exit 1; }; \
		echo "$$stage, $$corner corner"; cat $(TOP_DIR)/test_hold.$$stage.$$corner.rpt; done

# The timing read after the diodes must fail on the final top under constraints whose clk_smp
# setup uncertainty and hold uncertainty are raised past its slack: setup at the slow corner and
# hold, still positive, at the fast one.
DIODE_CASE := $(TOP_DIR)/checks/diode_timing_margin
.PHONY: diode-timing-case
diode-timing-case: $(TOP_DIR)/final.odb
	@mkdir -p $(DIODE_CASE)
	! $(call diode_timing,tests/cases/diode_timing_margin/oronsay_mrc.func.sdc,slow,$(DIODE_CASE)/func.slow.rpt)
	grep -q '^clk_smp    setup  *-[0-9.]* *[1-9]' $(DIODE_CASE)/func.slow.rpt
	! $(call diode_timing,tests/cases/diode_timing_margin/oronsay_mrc.func.sdc,fast,$(DIODE_CASE)/func.fast.rpt)
	grep -q '^clk_smp    hold  *0\.0[0-9]* *[1-9]' $(DIODE_CASE)/func.fast.rpt
	grep -q 'FAIL, [0-9]* ends under the targets' $(DIODE_CASE)/func.fast.rpt

# The join check must pass a diode joined to its partition pin on Metal2 and fail on one that
# reaches the pin over Metal3, both drawn on a copy of the final top in memory.
.PHONY: diode-join-case
diode-join-case: $(TOP_DIR)/final.odb
	@mkdir -p $(TOP_DIR)/checks
	! FINAL_ODB=$(TOP_DIR)/final.odb $(pnr_run) -log $(TOP_DIR)/checks/diode_join_high.log tests/cases/diode_join_high/case.tcl > /dev/null 2>&1
	grep -q '^u_chan2/fe_data\[7\] .* joins on Metal2' $(TOP_DIR)/checks/diode_join_high.log
	grep 'diode: a diode joins a partition pin above Metal2 at u_chan1/fe_data\[6\] (on Metal3)$$' $(TOP_DIR)/checks/diode_join_high.log

# The reset climbs must take every partition's rst_n from one gate and remove only the cells on
# the traced paths that drive nothing, on a small top of four partitions, and must refuse the
# same top once u_chan2 takes its reset from a second net.
RESET_CASE := $(TOP_DIR)/checks/reset_second_net
.PHONY: reset-climbs-case
reset-climbs-case:
	@mkdir -p $(RESET_CASE)
	$(pnr_run) -log $(RESET_CASE)/one_net.log tests/cases/reset_second_net/case.tcl > /dev/null 2>&1
	grep -qx 'reset climbs case: from reset_gate, removed rst_buf_1, rst_inv_1, rst_inv_0' $(RESET_CASE)/one_net.log
	! SECOND_NET=1 $(pnr_run) -log $(RESET_CASE)/second_net.log tests/cases/reset_second_net/case.tcl > /dev/null 2>&1
	grep 'reset climbs: u_chan2/rst_n is reset from copy_n and u_chan0/rst_n from rst_smp_n$$' $(RESET_CASE)/second_net.log
