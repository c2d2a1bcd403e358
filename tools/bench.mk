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

# dump of the workload's run for the power causes: every variable, arrays included, of the RTL
POWER_VCD = $(BUILD)/bench/workload.vcd

$(POWER_VCD): $(BENCH_LIST) $(RTL_oronsay_mrc) $(RTL_mrc_chan) tb/oronsay_mrc_tb.sv
	@mkdir -p $(@D)
	poppy sim -f $(BENCH_LIST) --top oronsay_mrc_tb --seed $(BENCH_SEED) +test=workload +period_ns=$(BENCH_PERIOD) \
		-vcd $@.part +vcd_arrays > $(BUILD)/bench/workload_vcd.log 2>&1 || (tail -20 $(BUILD)/bench/workload_vcd.log; exit 1)
	test "$$(tail -1 $(BUILD)/bench/workload_vcd.log)" = "BENCH PASS"
	mv $@.part $@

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
