# top-level testbench in the four-state simulator, every run of design.json
BENCH_LIST = $(BUILD)/bench/files.f
BENCH_SEED ?= 1

$(BENCH_LIST): $(DESIGN_JSON)
	@mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print('\n'.join(['-DFUNCTIONAL'] + d['files'] + d['bench']['files']))" > $@
	@for f in $(SRAM_MODELS) $(CELL_MODELS); do echo $$f >> $@; done

bench-sim: $(BENCH_LIST)
	@python3 -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))" | while read -r args; do \
		name=$$(echo $$args | tr ' +=' '_..' ); \
		poppy sim -f $(BENCH_LIST) --top oronsay_mrc_tb --seed $(BENCH_SEED) $$args +period_ns=7.5 \
			> $(BUILD)/bench/$$name.log 2>&1; status=$$?; \
		last=$$(tail -1 $(BUILD)/bench/$$name.log); echo "$$args: $$last"; \
		if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then exit 1; fi; \
	done

# one run of the bench: file list, plusargs, log
bench_run = poppy sim -f $(1) --top oronsay_mrc_tb --seed $(BENCH_SEED) $(2) +period_ns=7.5 > $(3) 2>&1

.PHONY: bench-case-ctrl-write-late

# the CTRL write of stop_on_late placed three clk_smp cycles late must fail on the frame then read
bench-case-ctrl-write-late: $(BENCH_LIST)
	@mkdir -p $(BUILD)/bench
	! $(call bench_run,$<,$$(cat tests/cases/ctrl_write_late/plusargs),$(BUILD)/bench/ctrl_write_late.log)
	grep -q '^BENCH FAIL .*\[stop_on_late\] word [0-9]*: got' $(BUILD)/bench/ctrl_write_late.log

# Release 1.2's RTL, which has no weight hold, must fail the changed bench's weight_hold run on
# the words of the frames that the hold keeps at one weight. The frozen RTL is release 1.2's, and
# the bench comes from the change's patched copy.
NO_HOLD_LIST = $(BUILD)/bench/no_weight_hold.f

$(NO_HOLD_LIST): design.json $(ECO_SRC)/design.json
	@mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('design.json')); e = json.load(open('$(ECO_SRC)/design.json')); \
		print('\n'.join(['-DFUNCTIONAL'] + d['files'] + e['bench']['files']))" > $@
	@for f in $(SRAM_MODELS) $(CELL_MODELS); do echo $$f >> $@; done

.PHONY: bench-case-no-weight-hold

bench-case-no-weight-hold: $(NO_HOLD_LIST)
	! $(call bench_run,$<,+test=weight_hold +seed=16,$(BUILD)/bench/no_weight_hold.log)
	grep -m 1 '^BENCH FAIL .*\[hold_commits\] word [0-9]*: got' $(BUILD)/bench/no_weight_hold.log
