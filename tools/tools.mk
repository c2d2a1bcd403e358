THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr

synth_run = $(SYNTH) tools/synth.tcl
pnr_run = $(PNR) -threads $(THREADS) -no_splash -exit

EQCHECK ?= eqcheck

# The checker refuses a path through a link and inputs in its own folder, so it runs in the
# real folder with the reference, the netlist and the synthesis stages one folder below.
define equivalence_run
	rm -rf $(BUILD)/$(1)/eqcheck
	mkdir -p $(BUILD)/$(1)/eqcheck/in
	$(SYNTH) ref --top $(1) $(addprefix --lib ,$(LIB_SLOW) $(foreach m,$(MACROS_$(1)),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)) \
		--ignore-assertions $(addprefix -D ,$(DEFINES)) $(addprefix --remove-port ,$(SCAN_OUT_$(1))) --findings $(BUILD)/$(1)/eqcheck/in/ref.findings \
		-o $(BUILD)/$(1)/eqcheck/in/ref.v $(RTL_$(1)) > $(BUILD)/$(1)/eqcheck/ref.log 2>&1 \
		|| (tail -20 $(BUILD)/$(1)/eqcheck/ref.log; exit 1)
	cp -r $(BUILD)/$(1)/synth.stages $(BUILD)/$(1)/eqcheck/in/stages
	python3 tools/eqcheck_job.py --top $(1) --netlist $(2) --folder $(BUILD)/$(1)/eqcheck \
		$(addprefix --lib ,$(LIB_SLOW) $(foreach m,$(MACROS_$(1)),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)) \
		$(addprefix --clock ,$(CLOCKS_$(1))) $(addprefix --hold ,$(SCAN_HOLD_$(1))) $(addprefix --remove-port ,$(SCAN_OUT_$(1))) \
		--hints in/stages --threads $(THREADS) --wall $(EQCHECK_WALL)
	cd $$(realpath $(BUILD)/$(1)/eqcheck) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
		grep -h 'Verdict' run.log; exit $$status
endef

EQCHECK_WALL ?= 1800
