# top-level testbench in the four-state simulator, every run of design.json
BENCH_LIST = $(BUILD)/bench/files.f
BENCH_SEED ?= 1
BENCH_PERIOD ?= 6.667

$(BENCH_LIST): $(DESIGN_JSON)
	@mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(['-DFUNCTIONAL'] + d['files'] + d['bench']['files']))" > $@
	@for f in $(SRAM_MODELS) $(CELL_MODELS); do echo $$f >> $@; done

bench-sim: $(BENCH_LIST)
	@python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))" | while read -r args; do \
		name=$$(echo $$args | tr ' +=' '_..' ); \
		poppy sim -f $(BENCH_LIST) --top oronsay_mrc_tb --seed $(BENCH_SEED) $$args +period_ns=$(BENCH_PERIOD) \
			> $(BUILD)/bench/$$name.log 2>&1; status=$$?; \
		last=$$(tail -1 $(BUILD)/bench/$$name.log); echo "$$args: $$last"; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then exit 1; fi; \
	done

# one run of the bench: file list, plusargs, log
bench_run = poppy sim -f $(1) --top oronsay_mrc_tb --seed $(BENCH_SEED) $(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1

.PHONY: bench-case-ctrl-write-late

# the CTRL write of stop_on_late placed three clk_smp cycles late must fail on the frame then read
bench-case-ctrl-write-late: $(BENCH_LIST)
	@mkdir -p $(BUILD)/bench
	! $(call bench_run,$<,$$(cat tests/cases/ctrl_write_late/plusargs),$(BUILD)/bench/ctrl_write_late.log)
	grep -q '^BENCH FAIL .*\[stop_on_late\] word [0-9]*: got' $(BUILD)/bench/ctrl_write_late.log

# RTL whose commit ignores the weight hold must fail the weight_hold run on the words of the
# frames that the hold keeps at one weight.
NO_HOLD_DIR = $(BUILD)/bench/no_weight_hold
NO_HOLD_LIST = $(NO_HOLD_DIR)/files.f

$(NO_HOLD_LIST): $(BENCH_LIST) rtl/mrc_weight_engine.sv tests/cases/no_weight_hold/make_case.py
	@mkdir -p $(@D)
	python3 tests/cases/no_weight_hold/make_case.py rtl/mrc_weight_engine.sv $(NO_HOLD_DIR)/mrc_weight_engine.sv
	sed 's|^rtl/mrc_weight_engine.sv$$|$(NO_HOLD_DIR)/mrc_weight_engine.sv|' $< > $@
	grep -qx '$(NO_HOLD_DIR)/mrc_weight_engine.sv' $@

.PHONY: bench-case-no-weight-hold

bench-case-no-weight-hold: $(NO_HOLD_LIST)
	! $(call bench_run,$<,+test=weight_hold +seed=16,$(NO_HOLD_DIR)/weight_hold.log)
	grep -m 1 '^BENCH FAIL .*\[hold_commits\] word [0-9]*: got' $(NO_HOLD_DIR)/weight_hold.log

# Each copy with one clock gate enable of the correlator or the delay buffer weakened must fail
# the workload run on the assertion named (variant:assertion).
GATE_CASE_DIR = $(BUILD)/bench/weak_gate_enables
GATE_CASES := select_late:select_loaded start_late:pos_smp_loaded

.PHONY: bench-case-gate-enables

bench-case-gate-enables: $(BENCH_LIST) tests/cases/weak_gate_enables/make_case.py
	@for case in $(GATE_CASES); do \
		variant=$${case%%:*}; check=$${case#*:}; dir=$(GATE_CASE_DIR)/$$variant; \
		python3 tests/cases/weak_gate_enables/make_case.py $$variant $(BENCH_LIST) $$dir || exit 1; \
		if $(call bench_run,$$dir/files.f,+test=workload,$$dir/workload.log); then \
			echo "$$variant: the run passed"; exit 1; \
		fi; \
		grep -q "^ERROR: .*\[ProcAssertFail\]" $$dir/workload.log \
			&& grep -q "Scope: oronsay_mrc_tb\.dut\..*\.$$check$$" $$dir/workload.log \
			|| { echo "$$variant: $$check did not fail"; exit 1; }; \
		echo "$$variant: $$check failed"; \
	done

# D2K testbench in the four-state simulator, every run of its design file, with the product's
# define and the models of the macros that the design file names
D2K_DESIGN_JSON ?= designs/oronsay_mrc_d2k.json
D2K_BENCH_DIR = $(BUILD)/d2k_bench
D2K_BENCH_LIST = $(D2K_BENCH_DIR)/files.f
D2K_BENCH_TOP = oronsay_mrc_d2k_tb

$(D2K_BENCH_LIST): $(D2K_DESIGN_JSON)
	@mkdir -p $(@D)
	python3 -c "import json, os; d = json.load(open('$(D2K_DESIGN_JSON)')); \
		models = [os.path.join('$(SRAM_DIR)', 'verilog', m + '.v') for m in d['macros'] if m.startswith('RM_')]; \
		print('\n'.join(['-DFUNCTIONAL'] + ['-D' + n for n in d['defines']] + d['files'] + d['bench']['files'] + models))" > $@
	@for f in $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(CELL_MODELS); do echo $$f >> $@; done

d2k_bench_run = poppy sim -f $(1) --top $(D2K_BENCH_TOP) --seed $(BENCH_SEED) $(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1

.PHONY: d2k-bench-sim d2k-bench-one-lag d2k-bench-verilator d2k-bench-case-repeated-event

d2k-bench-sim: $(D2K_BENCH_LIST)
	@python3 -c "import json; print('\n'.join(json.load(open('$(D2K_DESIGN_JSON)'))['bench']['plusargs']))" | while read -r args; do \
		log=$(D2K_BENCH_DIR)/$$(echo $$args | tr -d '+' | tr ' =' '_.').log; \
		$(call d2k_bench_run,$<,$$args,$$log); status=$$?; \
		last=$$(tail -1 $$log); echo "$$args: $$last"; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then exit 1; fi; \
	done

# one-lag runs of the D2K bench, on a copy of mrc_chan.sv whose CORR_LAGS default is 1
D2K_ONE_LAG_DIR = $(D2K_BENCH_DIR)/one_lag
D2K_ONE_LAG_PROBE = test "$$(grep -c '^CORR_LAGS 1 in $(D2K_BENCH_TOP)\.dut\.u_chan[0-3]\.' $(1))" = 4 \
	|| (echo "$(1): CORR_LAGS 1 not seen in the four partitions"; exit 1)

$(D2K_ONE_LAG_DIR)/mrc_chan.sv: rtl/mrc_chan.sv
	@mkdir -p $(@D)
	sed 's/^\(  parameter int CORR_LAGS = \)2$$/\11/' $< > $@
	test "$$(diff $< $@ | grep -c '^>')" = 1

$(D2K_ONE_LAG_DIR)/files.f: $(D2K_BENCH_LIST) $(D2K_ONE_LAG_DIR)/mrc_chan.sv
	sed 's|^rtl/mrc_chan.sv$$|$(D2K_ONE_LAG_DIR)/mrc_chan.sv|' $< > $@
	echo tb/corr_lags_probe.sv >> $@
	grep -qx '$(D2K_ONE_LAG_DIR)/mrc_chan.sv' $@

d2k-bench-one-lag: $(D2K_ONE_LAG_DIR)/files.f
	@for test in $(ONE_LAG_RUNS); do \
		log=$(D2K_ONE_LAG_DIR)/$$test.log; \
		$(call d2k_bench_run,$<,+test=$$test +corr_lags=1,$$log); status=$$?; \
		echo "+test=$$test +corr_lags=1: $$(tail -1 $$log)"; \
		[ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] || exit 1; \
		$(call D2K_ONE_LAG_PROBE,$$log); \
	done

# every run in Verilator as the sign-off command builds the bench, each with its time
$(D2K_BENCH_DIR)/verilator/V$(D2K_BENCH_TOP): $(D2K_BENCH_LIST) tb/oronsay_mrc_d2k_tb.sv $(RTL_oronsay_mrc)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module $(D2K_BENCH_TOP) \
		-Mdir $(@D) -f $< > $(@D)/build.log 2>&1 || (tail -20 $(@D)/build.log; exit 1)

d2k-bench-verilator: $(D2K_BENCH_DIR)/verilator/V$(D2K_BENCH_TOP)
	@python3 -c "import json; print('\n'.join(json.load(open('$(D2K_DESIGN_JSON)'))['bench']['plusargs']))" | while read -r args; do \
		log=$(D2K_BENCH_DIR)/verilator/$$(echo $$args | tr -d '+' | tr ' =' '_.').log; \
		start=$$(date +%s.%N); $< $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		last=$$(grep -v '^- ' $$log | tail -1); printf '%s: %s, %.1f s\n' "$$args" "$$last" $$seconds; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then exit 1; fi; \
	done

# A correlator that reports each marker event again on the following cycles must fail the
# workload run on the lock state that the end pattern leaves.
D2K_REPEATED_DIR = $(D2K_BENCH_DIR)/repeated_event

d2k-bench-case-repeated-event: $(D2K_BENCH_LIST) tests/cases/repeated_event/make_case.py
	python3 tests/cases/repeated_event/make_case.py $< $(D2K_REPEATED_DIR)
	! $(call d2k_bench_run,$(D2K_REPEATED_DIR)/files.f,+test=workload,$(D2K_REPEATED_DIR)/workload.log)
	grep -q '^BENCH FAIL .*\[d2k_workload\] channel 0 lock state 1 expected 0' $(D2K_REPEATED_DIR)/workload.log

# Scan entered mid-frame and left without rst_n must fail on the words after it, which then
# come from the state that shift left behind.
.PHONY: d2k-bench-case-scan-no-reset

d2k-bench-case-scan-no-reset: $(D2K_BENCH_LIST) tests/cases/scan_no_reset/plusargs
	! $(call d2k_bench_run,$<,$$(cat tests/cases/scan_no_reset/plusargs),$(D2K_BENCH_DIR)/scan_no_reset.log)
	grep -q '^rst_n left out after scan' $(D2K_BENCH_DIR)/scan_no_reset.log
	grep -m 1 '^BENCH FAIL .*\[d2k_scan_mid_frame\] word [0-9]*: got' $(D2K_BENCH_DIR)/scan_no_reset.log

# the product's own testbench, for the weight latency report and the power dump
ifeq ($(PRODUCT),d2k)
PRODUCT_BENCH_LIST := $(D2K_BENCH_LIST)
PRODUCT_BENCH_TOP := $(D2K_BENCH_TOP)
else
PRODUCT_BENCH_LIST := $(BENCH_LIST)
PRODUCT_BENCH_TOP := oronsay_mrc_tb
endif
product_bench_run = poppy sim -f $(1) --top $(PRODUCT_BENCH_TOP) --seed $(BENCH_SEED) $(2) +period_ns=$(BENCH_PERIOD) > $(3) 2>&1

# dump of the workload's run for the power causes: every variable, arrays included, of the RTL
POWER_VCD = $(BUILD)/bench/workload.vcd
POWER_BENCH_LIST := $(PRODUCT_BENCH_LIST)
POWER_BENCH_TOP := $(PRODUCT_BENCH_TOP)

$(POWER_VCD): $(POWER_BENCH_LIST) $(RTL_oronsay_mrc) $(RTL_mrc_chan) tb/$(POWER_BENCH_TOP).sv
	@mkdir -p $(@D)
	poppy sim -f $(POWER_BENCH_LIST) --top $(POWER_BENCH_TOP) --seed $(BENCH_SEED) +test=workload +period_ns=$(BENCH_PERIOD) \
		-vcd $@.part +vcd_arrays > $(BUILD)/bench/workload_vcd.log 2>&1 || (tail -20 $(BUILD)/bench/workload_vcd.log; exit 1)
	test "$$(tail -1 $(BUILD)/bench/workload_vcd.log)" = "BENCH PASS"
	mv $@.part $@

# the grade's workload run from its own design file, for the derivative's comparison of work
DUTY_DIR = $(BUILD)/reports/workload_duty
GRADE_DUTY_LIST = $(DUTY_DIR)/grade_files.f
GRADE_VCD = $(DUTY_DIR)/grade_workload.vcd

$(GRADE_DUTY_LIST): design.json
	@mkdir -p $(@D)
	python3 -c "import json, os; d = json.load(open('design.json')); \
		models = [os.path.join('$(SRAM_DIR)', 'verilog', m + '.v') for m in d['macros'] if m.startswith('RM_')]; \
		print('\n'.join(['-DFUNCTIONAL'] + d['files'] + d['bench']['files'] + models))" > $@
	@for f in $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
		$(CELL_MODELS); do echo $$f >> $@; done

$(GRADE_VCD): $(GRADE_DUTY_LIST) $(RTL_oronsay_mrc) $(RTL_mrc_chan) tb/oronsay_mrc_tb.sv
	env -u DEFINES poppy sim -f $< --top oronsay_mrc_tb --seed $(BENCH_SEED) +test=workload +period_ns=$(BENCH_PERIOD) \
		-vcd $@.part > $(DUTY_DIR)/grade_workload.log 2>&1 || (tail -20 $(DUTY_DIR)/grade_workload.log; exit 1)
	test "$$(tail -1 $(DUTY_DIR)/grade_workload.log)" = "BENCH PASS"
	mv $@.part $@

# A controller whose held-back decisions are read or dropped by the grade's rows must fail the
# fade run: read_on_time and read_spacing on the late read of d2k_fade_1100, and the words of
# d2k_fade_2048, where the next decision re-arms the read timer before the late read starts.
D2K_NO_HELD_DIR = $(D2K_BENCH_DIR)/no_held_drop

.PHONY: d2k-bench-case-no-held-drop

d2k-bench-case-no-held-drop: $(D2K_BENCH_LIST) tests/cases/no_held_drop/make_case.py
	python3 tests/cases/no_held_drop/make_case.py $< $(D2K_NO_HELD_DIR)
	! $(call d2k_bench_run,$(D2K_NO_HELD_DIR)/files.f,+test=fade,$(D2K_NO_HELD_DIR)/fade.log)
	@for check in read_on_time read_spacing; do \
		grep -q "Scope: $(D2K_BENCH_TOP)\.dut\.u_align\.$$check$$" $(D2K_NO_HELD_DIR)/fade.log \
			|| { echo "$$check did not fail"; exit 1; }; \
		echo "$$check failed"; \
	done
	grep -E '^case d2k_fade_2048: [0-9]+ words, [1-9][0-9]* mismatches' $(D2K_NO_HELD_DIR)/fade.log
