# top level: the four partitions stand in as macros, from their LEF and timing views

TOP_DIR := $(BUILD)/oronsay_mrc
TOP_SDC := constraints/oronsay_mrc.func.sdc constraints/oronsay_mrc.common.sdc
TOP_SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist

# The top's own units keep their hierarchy, so that the floorplan can fence each by instance.
TOP_UNITS := mrc_align_ctrl mrc_weight_engine mrc_combiner mrc_output_buffer mrc_ahb_regs

CHAN_LEF ?= $(BUILD)/mrc_chan/views/mrc_chan.lef
CHAN_LIB_SLOW ?= $(BUILD)/mrc_chan/views/mrc_chan_slow.lib

top_env = DESIGN=oronsay_mrc BUILD_DIR=$(TOP_DIR) SDC=$(firstword $(TOP_SDC)) MACROS="$(TOP_SRAM)" \
	CHAN_LEF=$(CHAN_LEF) CHAN_LIB_SLOW=$(wildcard $(CHAN_LIB_SLOW))

.PHONY: synth-oronsay_mrc floorplan-oronsay_mrc pdn-oronsay_mrc place-oronsay_mrc FORCE
FORCE:

synth-oronsay_mrc: $(TOP_DIR)/synth.v
floorplan-oronsay_mrc: $(TOP_DIR)/floorplan.odb
pdn-oronsay_mrc: $(TOP_DIR)/pdn.odb
place-oronsay_mrc: $(TOP_DIR)/place.odb

# synthesis, partitions as black boxes
$(TOP_DIR)/synth.sum: $(RTL_oronsay_mrc) $(TOP_SDC) tools/synth.tcl flow/top.mk $(TECH_LEF) $(CELL_LEF) FORCE
	$(sums)
$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sum
	DESIGN=oronsay_mrc OUT_DIR=$(TOP_DIR) SDC=$(firstword $(TOP_SDC)) MACROS="$(TOP_SRAM)" RTL="$(RTL_oronsay_mrc)" \
		KEEP_MODULES="$(TOP_UNITS)" BLACKBOXES=mrc_chan $(synth_run) > $(TOP_DIR)/synth.log 2>&1 \
		|| (tail -30 $(TOP_DIR)/synth.log; exit 1)
	@touch $@
	@grep -A3 '^cells' $(TOP_DIR)/synth.rpt | head -4

# layout stages
$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/synth.v $(CHAN_LEF) $(TECH_LEF) $(CELL_LEF) flow/top_floorplan.tcl $(TOP_SDC) FORCE
	$(sums)
$(TOP_DIR)/pdn.sum: $(TOP_DIR)/floorplan.odb $(CHAN_LEF) flow/top_pdn.tcl FORCE
	$(sums)
$(TOP_DIR)/place.sum: $(TOP_DIR)/pdn.odb $(CHAN_LEF) $(wildcard $(CHAN_LIB_SLOW)) flow/top_place.tcl $(TOP_SDC) FORCE
	$(sums)

$(TOP_DIR)/floorplan.odb $(TOP_DIR)/pdn.odb $(TOP_DIR)/place.odb: $(TOP_DIR)/%.odb: $(TOP_DIR)/%.sum
	$(top_env) $(pnr_run) -log $(TOP_DIR)/$*.log flow/top_$*.tcl > /dev/null 2>&1 \
		|| (tail -30 $(TOP_DIR)/$*.log; exit 1)
	@touch $@
