.PHONY: correlation correlation-extraction correlation-case

# flow slack against sign-off slack at the worst ends of each clock, func mode, both levels
CORRELATION ?= $(BUILD)/reports/correlation
CORRELATION_LEVELS := mrc_chan oronsay_mrc
CORRELATION_CORNERS := slow fast
CORRELATION_SIGNOFF_slow := slow_1p08V_125C
CORRELATION_SIGNOFF_fast := fast_1p32V_m40C

correlation_env_mrc_chan = $(call stage_env,mrc_chan) CORNER
correlation_env_oronsay_mrc = $(top_env) CORNERS
correlation_signoff = $(SIGNOFF_DIR)/$(1)/timing/func/$(CORRELATION_SIGNOFF_$(2))/sta.tsv
correlation_compare = python3 flow/correlation.py --explained flow/correlation_explained.txt --limit 0.05 --count 20

# A session that fails leaves no table, so the comparison that follows fails on it too.
correlation:
	@mkdir -p $(CORRELATION)
	@$(foreach level,$(CORRELATION_LEVELS),for corner in $(CORRELATION_CORNERS); do \
		table=$(CORRELATION)/$(level).$$corner; rm -f $$table.tsv; \
		$(correlation_env_$(level))=$$corner REPORT=$$table.tsv $(pnr_run) -log $$table.log flow/correlation.tcl \
			> /dev/null 2>&1 || tail -20 $$table.log; \
	done;)
	$(correlation_compare) --out $(CORRELATION)/correlation.rst \
		$(foreach level,$(CORRELATION_LEVELS),$(foreach corner,$(CORRELATION_CORNERS), \
			--compare $(level) $(corner) $(CORRELATION)/$(level).$(corner).tsv $(call correlation_signoff,$(level),$(corner))))

# The same sessions on sign-off's own extraction of each layout separate the extraction from the
# timing, for the explanations. The table shows each difference and fails only on an input that
# it can't read.

correlation-extraction:
	@mkdir -p $(CORRELATION)/extraction
	@$(foreach level,$(CORRELATION_LEVELS),for corner in $(CORRELATION_CORNERS); do \
		table=$(CORRELATION)/extraction/$(level).$$corner; rm -f $$table.tsv; \
		name=$(CORRELATION_SIGNOFF_fast); [ $$corner = slow ] && name=$(CORRELATION_SIGNOFF_slow); \
		spef=$(SIGNOFF_DIR)/$(level)/parasitics/$$name.spef; \
		$(correlation_env_$(level))=$$corner SPEF=$$spef REPORT=$$table.tsv $(pnr_run) -log $$table.log flow/correlation.tcl \
			> /dev/null 2>&1 || tail -20 $$table.log; \
	done;)
	python3 flow/correlation.py --explained flow/correlation_explained.txt --limit 10 --count 20 \
		--out $(CORRELATION)/extraction/correlation.rst \
		$(foreach level,$(CORRELATION_LEVELS),$(foreach corner,$(CORRELATION_CORNERS), \
			--compare $(level) $(corner) $(CORRELATION)/extraction/$(level).$(corner).tsv $(call correlation_signoff,$(level),$(corner))))

# The comparison must fail on a sign-off table in which one end's slack is lowered by 0.2 ns,
# on that end, and on a sign-off table that is missing.
CORRELATION_CASE ?= $(CORRELATION)/case

correlation-case:
	@mkdir -p $(CORRELATION_CASE)
	$(correlation_env_mrc_chan)=slow REPORT=$(CORRELATION_CASE)/mrc_chan.slow.tsv $(pnr_run) \
		-log $(CORRELATION_CASE)/mrc_chan.slow.log flow/correlation.tcl > /dev/null 2>&1 \
		|| (tail -20 $(CORRELATION_CASE)/mrc_chan.slow.log; exit 1)
	end=$$(python3 tests/cases/correlation_shifted_slack/make_case.py $(CORRELATION_CASE)/mrc_chan.slow.tsv \
		$(call correlation_signoff,mrc_chan,slow) $(CORRELATION_CASE)/shifted.tsv) \
	&& ! $(correlation_compare) --out $(CORRELATION_CASE)/shifted.rst \
		--compare mrc_chan slow $(CORRELATION_CASE)/mrc_chan.slow.tsv $(CORRELATION_CASE)/shifted.tsv > $(CORRELATION_CASE)/shifted.log \
	&& grep -F " setup $$end differs by +" $(CORRELATION_CASE)/shifted.log | grep '^correlation: FAIL  mrc_chan slow '
	! $(correlation_compare) --out $(CORRELATION_CASE)/missing.rst \
		--compare mrc_chan slow $(CORRELATION_CASE)/mrc_chan.slow.tsv $(CORRELATION_CASE)/missing/sta.tsv > $(CORRELATION_CASE)/missing.log
	grep '^correlation: FAIL  cannot read .*missing/sta.tsv' $(CORRELATION_CASE)/missing.log
