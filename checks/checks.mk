include tools/checks.mk

CHECKS_DIR ?= $(BUILD)/checks

CELL_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(foreach m,$(MACROS_oronsay_mrc),$(SRAM_DIR)/verilog/$(m).v) \
	$(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: scan-sim-mrc_chan scan-sim-oronsay_mrc scan-sim-case-broken_chain scan-sim-case-untied_spare \
	xcheck-oronsay_mrc xcheck-synth-oronsay_mrc xcheck-case-no_reset

# scan shift simulation
# The top's chains run through the partitions, so its netlist is read with the partition's.
SCAN_NETLISTS_mrc_chan := $(BUILD)/mrc_chan/final.v
SCAN_NETLISTS_oronsay_mrc := $(BUILD)/oronsay_mrc/final.v $(BUILD)/mrc_chan/final.v

scan_shift = python3 checks/scan_shift.py --top $(1) $(foreach f,$(2),--netlist $(f)) \
	$(foreach f,$(CELL_MODELS) $(SRAM_MODELS),--cells $(f)) --harness checks/scan_shift_tb.sv \
	--work $(3) --simulator "$(scan_sim_run)"

scan-sim-mrc_chan: $(BUILD)/mrc_chan/final.odb
	$(call scan_shift,mrc_chan,$(SCAN_NETLISTS_mrc_chan),$(CHECKS_DIR)/scan_mrc_chan)

scan-sim-oronsay_mrc: $(BUILD)/oronsay_mrc/final.odb $(BUILD)/mrc_chan/final.odb
	$(call scan_shift,oronsay_mrc,$(SCAN_NETLISTS_oronsay_mrc),$(CHECKS_DIR)/scan_oronsay_mrc)

# the check must fail on two chains crossed in their middle
scan-sim-case-broken_chain: $(BUILD)/mrc_chan/final.odb
	python3 tests/cases/scan_broken_chain/make_case.py $(SCAN_NETLISTS_mrc_chan) \
		$(CHECKS_DIR)/scan_broken_chain/final.v mrc_chan $(CELL_MODELS) $(SRAM_MODELS)
	! $(call scan_shift,mrc_chan,$(CHECKS_DIR)/scan_broken_chain/final.v,$(CHECKS_DIR)/scan_broken_chain)

# The check must count the tied spare with the layout's own and fail on the one whose scan
# enable is not tied.
scan-sim-case-untied_spare: $(BUILD)/mrc_chan/final.odb
	python3 tests/cases/scan_untied_spare/make_case.py $(SCAN_NETLISTS_mrc_chan) \
		$(CHECKS_DIR)/scan_untied_spare/final.v mrc_chan
	$(call scan_shift,mrc_chan,$(CHECKS_DIR)/scan_untied_spare/final.v,$(CHECKS_DIR)/scan_untied_spare) \
		> $(CHECKS_DIR)/scan_untied_spare/check.log || true
	@cat $(CHECKS_DIR)/scan_untied_spare/check.log
	grep -q "^registers: .*, $$(( $$(grep -c 'sg13g2_sdfrbpq_1 spare_g' $(SCAN_NETLISTS_mrc_chan)) + 1 )) spare$$" \
		$(CHECKS_DIR)/scan_untied_spare/check.log
	grep -qx 'MISS 1 spare registers have pins not tied low, for example spare_case_flop1 (SCE)' \
		$(CHECKS_DIR)/scan_untied_spare/check.log
	! grep -q '^MISS .*on no chain' $(CHECKS_DIR)/scan_untied_spare/check.log
	grep -qx 'scan shift: FAIL' $(CHECKS_DIR)/scan_untied_spare/check.log

# four-state simulation after reset
XCHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

xcheck = (mkdir -p $(2) && printf '%s\n' $(abspath $(CELL_MODELS) $(SRAM_MODELS) $(1) checks/reset_xcheck_tb.sv) > $(2)/files.f \
	&& cd $(2) && { $(xcheck_run) files.f > xcheck.log 2>&1; status=$$?; grep -E '^(MISS|xcheck:)' xcheck.log | head -40; \
	test $$status -eq 0 && grep -q '^xcheck: PASS' xcheck.log; })

xcheck-oronsay_mrc:
	$(call xcheck,$(XCHECK_RTL),$(CHECKS_DIR)/xcheck_rtl)

# The top's netlist holds the partitions as black boxes, so the partition's RTL fills them.
xcheck-synth-oronsay_mrc: $(BUILD)/oronsay_mrc/synth.v
	$(call xcheck,$(BUILD)/oronsay_mrc/synth.v $(RTL_mrc_chan),$(CHECKS_DIR)/xcheck_synth)

# the check must fail on a dec_valid register without reset
xcheck-case-no_reset:
	python3 tests/cases/xcheck_no_reset/make_case.py $(CHECKS_DIR)/xcheck_no_reset/rtl $(XCHECK_RTL)
	! $(call xcheck,$(addprefix $(CHECKS_DIR)/xcheck_no_reset/rtl/,$(notdir $(XCHECK_RTL))),$(CHECKS_DIR)/xcheck_no_reset)

# antenna ratios of the top's layout by the stricter copy of the kit's deck, made at run time
ANTENNA_GDS ?= $(BUILD)/oronsay_mrc/final.gds

.PHONY: antenna-strict antenna-strict-case

antenna-strict:
	$(PYTHON_EXE) checks/antenna_strict.py --gds $(ANTENNA_GDS) --top oronsay_mrc \
		--work $(CHECKS_DIR)/antenna_strict --threads $(THREADS)

# the check must fail on a gate whose long Metal2 wire reaches its driver over Metal3 only
antenna-strict-case:
	@mkdir -p $(CHECKS_DIR)/antenna_long_wire
	$(PYTHON_EXE) tests/cases/antenna_long_wire/make_case.py $(CHECKS_DIR)/antenna_long_wire/case.gds
	! $(PYTHON_EXE) checks/antenna_strict.py --gds $(CHECKS_DIR)/antenna_long_wire/case.gds --top antenna_case \
		--work $(CHECKS_DIR)/antenna_long_wire --threads $(THREADS)
	grep -q '^over: Ant.b_Metal2 ' $(CHECKS_DIR)/antenna_long_wire/antenna_strict.rpt
