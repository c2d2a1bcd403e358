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
$(TOP_DIR)/views/oronsay_mrc_%.lib: $(TOP_DIR)/$(VIEW_STAGE).odb $(TOP_DIR)/$(VIEW_STAGE)_slow.spef $(TOP_DIR)/$(VIEW_STAGE)_fast.spef \
		$(TOP_DIR)/views/oronsay_mrc.sdc flow/top_timing.tcl flow/top_views.tcl
	$(top_env) CHAN_LIB_TYP=$(CHAN_LIB_TYP) VIEW_STAGE=$(VIEW_STAGE) VIEW=lib CORNERS=$* $(pnr_run) -log $(@D)/timing_$*.log \
		flow/top_views.tcl > /dev/null 2>&1 || (tail -30 $(@D)/timing_$*.log; exit 1)
	@grep '^timing model:' $(@D)/timing_$*.log
