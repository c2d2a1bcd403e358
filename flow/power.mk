# workload power by cause
# Sign-off's per-instance power of each level, its registers split into clock pin and data in
# the timer that sign-off's power runs in, and the banks' load shares from a dump of the
# workload's run. POWER_EARLIER names an earlier release's build and sign-off folders to set the
# groups against, scaled by POWER_SCALE.

.PHONY: power-causes power-causes-case

POWER_DIR = $(BUILD)/reports/power
POWER_OUT ?= $(BUILD)/reports/power_causes.rst
POWER_SCALE ?= 1.0
# release name, build folder, sign-off folder, top's sign-off folder name
POWER_EARLIER ?=
POWER_NAME ?= head

# sign-off folder -> register split folder
define power_split
	mkdir -p $(2)
	POWER_LIBS="$(LIB_TYP) $$(ls $(1)/power/macro*.lib | tr '\n' ' ')" POWER_ODB=$(1)/layout/final.odb \
		POWER_SPEF=$(1)/parasitics/typ_1p20V_25C.spef POWER_PORTS=$(1)/power/ports.sdc \
		POWER_ACTIVITY=$(1)/activity/activity.tcl POWER_OUT=$(2) \
		openroad -threads $(THREADS) -no_splash -exit flow/power_split.tcl > $(2)/split.log 2>&1 \
		|| (tail -20 $(2)/split.log; exit 1)
	grep '^power split: ' $(2)/split.log
endef

# release, build, sign-off folder of the partition, of the top, split folder
power_level_args = --level $(1) mrc_chan $(3)/layout/final.def $(2)/mrc_chan/floorplan.def $(3) $(5)/mrc_chan \
	--level $(1) oronsay_mrc $(4)/layout/final.def $(2)/oronsay_mrc/floorplan.def $(4) $(5)/oronsay_mrc

power_causes = python3 flow/power_causes.py --lef $(CELL_LEF) --liberty $(LIB_TYP)

power-causes: $(POWER_VCD)
	rm -rf $(POWER_DIR)
	$(call power_split,$(SIGNOFF_DIR)/mrc_chan,$(POWER_DIR)/$(POWER_NAME)/mrc_chan)
	$(call power_split,$(SIGNOFF_DIR)/oronsay_mrc,$(POWER_DIR)/$(POWER_NAME)/oronsay_mrc)
	$(if $(POWER_EARLIER),$(call power_split,$(word 3,$(POWER_EARLIER))/mrc_chan,$(POWER_DIR)/$(word 1,$(POWER_EARLIER))/mrc_chan))
	$(if $(POWER_EARLIER),$(call power_split,$(word 3,$(POWER_EARLIER))/$(word 4,$(POWER_EARLIER)),$(POWER_DIR)/$(word 1,$(POWER_EARLIER))/oronsay_mrc))
	$(power_causes) --scale $(POWER_SCALE) --out $(POWER_OUT) \
		$(if $(POWER_EARLIER),$(call power_level_args,$(word 1,$(POWER_EARLIER)),$(word 2,$(POWER_EARLIER)),$(word 3,$(POWER_EARLIER))/mrc_chan,$(word 3,$(POWER_EARLIER))/$(word 4,$(POWER_EARLIER)),$(POWER_DIR)/$(word 1,$(POWER_EARLIER)))) \
		$(call power_level_args,$(POWER_NAME),$(BUILD),$(SIGNOFF_DIR)/mrc_chan,$(SIGNOFF_DIR)/oronsay_mrc,$(POWER_DIR)/$(POWER_NAME)) \
		--vcd $(POWER_VCD) --scope mrc_chan $(POWER_BENCH_TOP).dut.u_chan0 --scope oronsay_mrc $(POWER_BENCH_TOP).dut

# The causes must fail on a register split whose register disagrees with sign-off's table.
POWER_CASE = $(BUILD)/reports/power_causes_case

power-causes-case:
	rm -rf $(POWER_CASE)
	python3 tests/cases/power_split_mismatch/make_case.py $(POWER_DIR)/$(POWER_NAME)/mrc_chan $(POWER_CASE)/mrc_chan
	cp -r $(POWER_DIR)/$(POWER_NAME)/oronsay_mrc $(POWER_CASE)/oronsay_mrc
	! $(power_causes) $(call power_level_args,$(POWER_NAME),$(BUILD),$(SIGNOFF_DIR)/mrc_chan,$(SIGNOFF_DIR)/oronsay_mrc,$(POWER_CASE)) \
		> $(POWER_CASE)/mismatch.log
	grep '^power-causes: FAIL  mrc_chan: register .* in the split against .* in sign-off.s table' $(POWER_CASE)/mismatch.log

# work of the workload
# The derivative's power is judged on at least the grade's work: over the whole run that
# sign-off's power reads, its weighted words must be valid and its least-read delay-buffer bank
# must read on at least as large a share of the cycles as in the grade's workload, whose dump
# (GRADE_VCD) is made from the grade's own design file.
.PHONY: workload-duty workload-duty-case

workload_duty = python3 flow/workload_duty.py

workload-duty: $(POWER_VCD) $(GRADE_VCD)
	$(workload_duty) --vcd $(GRADE_VCD) --dut oronsay_mrc_tb.dut --name grade --json $(DUTY_DIR)/grade.json
	$(workload_duty) --vcd $(POWER_VCD) --dut $(POWER_BENCH_TOP).dut --name $(PRODUCT) --json $(DUTY_DIR)/$(PRODUCT).json \
		--against $(DUTY_DIR)/grade.json

# The comparison must fail when the grade's run is held to the derivative's duties.
workload-duty-case: workload-duty
	! $(workload_duty) --vcd $(GRADE_VCD) --dut oronsay_mrc_tb.dut --name grade --against $(DUTY_DIR)/$(PRODUCT).json \
		> $(DUTY_DIR)/case.log
	grep -x 'workload-duty: FAIL  grade does less work than $(PRODUCT)' $(DUTY_DIR)/case.log
