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

# status reads during rst_n, both products, on the RTL
# Each run is product:case:ID. The ID read before the first round shows the product built.
STATUS_RESET_DIR = $(CHECKS_DIR)/status_reset
STATUS_RESET_RUNS := g150:workload:4d524331 d2k:d2k_workload:4d524332
STATUS_RESET_HCLK := 20.0 20.4 50.0
STATUS_RESET_JSON_g150 := design.json
STATUS_RESET_JSON_d2k := designs/oronsay_mrc_d2k.json

.PHONY: status-reset status-reset-case

$(STATUS_RESET_DIR)/%/files.f: $(STATUS_RESET_JSON_g150) $(STATUS_RESET_JSON_d2k)
	@mkdir -p $(@D)
	python3 -c "import json, os; d = json.load(open('$(STATUS_RESET_JSON_$*)')); \
		models = [os.path.join('$(SRAM_DIR)', 'verilog', m + '.v') for m in d['macros'] if m.startswith('RM_')]; \
		print('\n'.join(['-D' + n for n in d.get('defines', [])] + d['files'] + models))" > $@
	@for f in $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(CELL_MODELS) checks/status_reset_tb.sv; do echo $$f >> $@; done

status_reset = $(sim_gate) --top status_reset_tb -f $(1) +case=$(2) +hclk_ns=$(3) +period_ns=$(BENCH_PERIOD) > $(4) 2>&1

# Each product's file list carries its own define, so the one of PRODUCT is left out.
status-reset status-reset-case: DEFINES :=

status-reset: $(STATUS_RESET_DIR)/g150/files.f $(STATUS_RESET_DIR)/d2k/files.f checks/status_reset_tb.sv
	@for run in $(STATUS_RESET_RUNS); do \
		product=$${run%%:*}; rest=$${run#*:}; case=$${rest%%:*}; id=$${rest#*:}; \
		for hclk in $(STATUS_RESET_HCLK); do \
			log=$(STATUS_RESET_DIR)/$$product/hclk_$$hclk.log; start=$$(date +%s); \
			$(call status_reset,$(STATUS_RESET_DIR)/$$product/files.f,$$case,$$hclk,$$log); status=$$?; \
			echo "$$product, hclk $$hclk ns: $$(tail -1 $$log), $$(( $$(date +%s) - start )) s"; \
			[ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "status reset: PASS" ] || exit 1; \
			grep -qx "status reset: ID $$id" $$log || { echo "$$product: ID not $$id"; exit 1; }; \
		done; \
	done

# A register block whose status copy starts while rst_copy_n is low must fail on a read during
# rst_n, in both products.
STATUS_EARLY_DIR = $(STATUS_RESET_DIR)/early_copy

status-reset-case: $(STATUS_RESET_DIR)/g150/files.f $(STATUS_RESET_DIR)/d2k/files.f tests/cases/status_reset_early_copy/make_case.py
	@mkdir -p $(STATUS_EARLY_DIR)
	python3 tests/cases/status_reset_early_copy/make_case.py rtl/mrc_ahb_regs.sv $(STATUS_EARLY_DIR)/mrc_ahb_regs.sv
	@for run in $(STATUS_RESET_RUNS); do \
		product=$${run%%:*}; rest=$${run#*:}; case=$${rest%%:*}; \
		sed 's|^rtl/mrc_ahb_regs.sv$$|$(STATUS_EARLY_DIR)/mrc_ahb_regs.sv|' $(STATUS_RESET_DIR)/$$product/files.f > $(STATUS_EARLY_DIR)/$$product.f; \
		grep -qx '$(STATUS_EARLY_DIR)/mrc_ahb_regs.sv' $(STATUS_EARLY_DIR)/$$product.f || exit 1; \
		log=$(STATUS_EARLY_DIR)/$$product.log; \
		if $(call status_reset,$(STATUS_EARLY_DIR)/$$product.f,$$case,20.0,$$log); then echo "$$product: the run passed"; exit 1; fi; \
		grep -m 1 '^MISS .* during rst_n, not from a copy taken before it$$' $$log || { echo "$$product: no read during rst_n failed"; exit 1; }; \
		grep -qx 'status reset: FAIL, [0-9]* misses' $$log || exit 1; \
	done
