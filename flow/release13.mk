# release 1.3, rebuilt from its release commit
# The release's base and change are made by the release commit's own Makefile and scripts in an
# extracted copy of that commit, because the flow of this checkout has moved on since.

.PHONY: release13 release13-digest-case

RELEASE13_COMMIT := c93e06d779718f47aa5529d9c9a65399317dd1aa
RELEASE13_DIR := $(BUILD)/release13_rebuild
RELEASE13_DIGEST := release/r13_gds_digest.txt
RELEASE13_BUILT := $(RELEASE13_DIR)/src/build/release13/reports/gds_digest.txt

# the release's own steps, in the order of its sign-off build, up to its mask digests
RELEASE13_STEPS := route-mrc_chan gds-mrc_chan views-mrc_chan route-oronsay_mrc gds-oronsay_mrc base-check \
	eco-sources eco-synth eco-oronsay_mrc eco-masks

# The release commit's makefiles take many settings with ?= and read the exported ones, so every
# variable that this make defines or was given is taken out of the environment of its make.
release13_unset := MAKEFLAGS MAKELEVEL MFLAGS GNUMAKEFLAGS \
	$(foreach v,$(filter-out PATH SHELL,$(.VARIABLES)),$(if $(filter file override command,$(origin $(v))),$(v)))

release13:
	rm -rf $(RELEASE13_DIR)
	@git cat-file -e $(RELEASE13_COMMIT)^{commit} 2>/dev/null \
		|| (echo "release13: commit $(RELEASE13_COMMIT) is not in this clone, so a full clone is needed"; exit 1)
	mkdir -p $(RELEASE13_DIR)/src
	git archive -o $(RELEASE13_DIR)/src.tar $(RELEASE13_COMMIT)
	tar -xf $(RELEASE13_DIR)/src.tar -C $(RELEASE13_DIR)/src

	@echo "release13: make $(RELEASE13_STEPS) in $(RELEASE13_DIR)/src, log in $(RELEASE13_DIR)/make.log"
	@start=$$(date +%s); cd $(RELEASE13_DIR)/src && env $(addprefix -u ,$(sort $(release13_unset))) \
		make $(if $(THREADS),THREADS=$(THREADS)) $(RELEASE13_STEPS) > ../make.log 2>&1; status=$$?; \
		echo "release13: make exited with $$status after $$(( ($$(date +%s) - start) / 60 )) minutes"; \
		[ $$status -eq 0 ] || { tail -40 ../make.log; exit 1; }
	python3 flow/release_digest.py --expected $(RELEASE13_DIGEST) --built $(RELEASE13_BUILT)

# The check must fail on a rebuild whose top differs from the release on one layer, and on a
# rebuild that wrote no digests.
RELEASE13_CASE := $(BUILD)/checks/release13_digest_case

release13-digest-case:
	@rm -rf $(RELEASE13_CASE)
	@mkdir -p $(RELEASE13_CASE)
	python3 tests/cases/release_digest_changed_layer/make_case.py $(RELEASE13_DIGEST) $(RELEASE13_CASE)/metal3.txt
	! python3 flow/release_digest.py --expected $(RELEASE13_DIGEST) --built $(RELEASE13_CASE)/metal3.txt \
		> $(RELEASE13_CASE)/metal3.log
	grep -x 'release-digest: FAIL  oronsay_mrc Metal3 differs from $(RELEASE13_DIGEST)' $(RELEASE13_CASE)/metal3.log
	! python3 flow/release_digest.py --expected $(RELEASE13_DIGEST) --built $(RELEASE13_CASE)/missing.txt \
		> $(RELEASE13_CASE)/missing.log
	grep -x 'release-digest: FAIL  cannot read $(RELEASE13_CASE)/missing.txt: No such file or directory' \
		$(RELEASE13_CASE)/missing.log
