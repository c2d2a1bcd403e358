CHAN_LIB_TYP ?= $(CHAN_VIEWS)/mrc_chan_typ.lib

.PHONY: views-oronsay_mrc
views-oronsay_mrc: $(TOP_DIR)/views/oronsay_mrc.lef $(foreach c,slow typ fast,$(TOP_DIR)/views/oronsay_mrc_$(c).lib)

# views of the top for chip integration, from its last layout stage
# Each corner's Liberty is written in a session of its own with only that corner's cell, SRAM and
# partition libraries, from constraints without the driving cells, which name the slow library.
$(TOP_DIR)/views/oronsay_mrc.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	awk '/^source constraints\//{while ((getline line < $$2) > 0) print line; next} {print}' $< \
		| grep -v '^set_driving_cell' > $@
$(TOP_DIR)/views/oronsay_mrc.lef: $(TOP_DIR)/$(VIEW_STAGE).odb flow/top_timing.tcl flow/top_views.tcl
	@mkdir -p $(@D)
	$(top_env) VIEW_STAGE=$(VIEW_STAGE) VIEW=lef $(pnr_run) -log $(@D)/abstract.log flow/top_views.tcl > /dev/null 2>&1 \
		|| (tail -30 $(@D)/abstract.log; exit 1)
	@grep '^abstract:' $(@D)/abstract.log

# parasitics of each corner: the sign-off run's where it exists, else the routing stage's
VIEW_SIGNOFF_CORNER_slow := slow_1p08V_125C
VIEW_SIGNOFF_CORNER_typ := typ_1p20V_25C
VIEW_SIGNOFF_CORNER_fast := fast_1p32V_m40C
VIEW_STAGE_CORNER_slow := slow
VIEW_STAGE_CORNER_typ := typ
VIEW_STAGE_CORNER_fast := fast
view_spef = $(firstword $(wildcard $(BUILD)/signoff/oronsay_mrc/parasitics/$(VIEW_SIGNOFF_CORNER_$(1)).spef) \
	$(TOP_DIR)/$(VIEW_STAGE)_$(VIEW_STAGE_CORNER_$(1)).spef)

$(TOP_DIR)/views/oronsay_mrc_%.lib: $(TOP_DIR)/$(VIEW_STAGE).odb $(foreach c,slow typ fast,$(TOP_DIR)/$(VIEW_STAGE)_$(c).spef) \
		$(wildcard $(BUILD)/signoff/oronsay_mrc/parasitics/*.spef) $(TOP_DIR)/views/oronsay_mrc.sdc flow/top_timing.tcl flow/top_views.tcl
	$(top_env) CHAN_LIB_TYP=$(CHAN_LIB_TYP) VIEW_STAGE=$(VIEW_STAGE) VIEW=lib CORNERS=$* SPEF=$(call view_spef,$*) $(pnr_run) \
		-log $(@D)/timing_$*.log flow/top_views.tcl > /dev/null 2>&1 || (tail -30 $(@D)/timing_$*.log; exit 1)
	@grep '^timing model:' $(@D)/timing_$*.log
$(TOP_DIR)/views/oronsay_mrc_%.dec_clk.txt: $(TOP_DIR)/views/oronsay_mrc_%.lib
	@test -s $@
