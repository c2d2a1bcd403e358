# releases rebuilt from their release commits
# A release is made by its release commit's own Makefile and scripts in an extracted copy of that
# commit, because the flow of this checkout has moved on since.

RELEASES := release13

.PHONY: $(RELEASES) $(RELEASES:%=%-digest-case)

# release 1.3: the release 1.2 base and the metal-only change, up to its mask digests
RELEASE13_COMMIT := c93e06d779718f47aa5529d9c9a65399317dd1aa
RELEASE13_DIR := $(BUILD)/release13_rebuild
RELEASE13_DIGEST := release/r13_gds_digest.txt
RELEASE13_BUILT := $(RELEASE13_DIR)/src/build/release13/reports/gds_digest.txt
RELEASE13_STEPS := route-mrc_chan gds-mrc_chan views-mrc_chan route-oronsay_mrc gds-oronsay_mrc base-check \
	eco-sources eco-synth eco-oronsay_mrc eco-masks

# The release commit's makefiles take many settings with ?= and read the exported ones, so every
# variable that this make defines or was given is taken out of the environment of its make.
release_unset := MAKEFLAGS MAKELEVEL MFLAGS GNUMAKEFLAGS \
	$(foreach v,$(filter-out PATH SHELL,$(.VARIABLES)),$(if $(filter file override command,$(origin $(v))),$(v)))

$(RELEASES): release%:
	rm -rf $(RELEASE$*_DIR)
	@git cat-file -e $(RELEASE$*_COMMIT)^{commit} 2>/dev/null \
		|| (echo "$@: commit $(RELEASE$*_COMMIT) is not in this clone, so a full clone is needed"; exit 1)
	mkdir -p $(RELEASE$*_DIR)/src
	git archive -o $(RELEASE$*_DIR)/src.tar $(RELEASE$*_COMMIT)
	tar -xf $(RELEASE$*_DIR)/src.tar -C $(RELEASE$*_DIR)/src

	@echo "$@: make $(RELEASE$*_STEPS) in $(RELEASE$*_DIR)/src, log in $(RELEASE$*_DIR)/make.log"
	@start=$$(date +%s); cd $(RELEASE$*_DIR)/src && env $(addprefix -u ,$(sort $(release_unset))) \
		make $(if $(THREADS),THREADS=$(THREADS)) $(RELEASE$*_STEPS) > ../make.log 2>&1; status=$$?; \
		echo "$@: make exited with $$status after $$(( ($$(date +%s) - start) / 60 )) minutes"; \
		[ $$status -eq 0 ] || { tail -40 ../make.log; exit 1; }
	python3 flow/release_digest.py --expected $(RELEASE$*_DIGEST) --built $(RELEASE$*_BUILT)

# The check must fail on a rebuild whose top differs from the release on one layer, and on a
# rebuild that wrote no digests.
release_case = $(BUILD)/checks/release$*_digest_case

$(RELEASES:%=%-digest-case): release%-digest-case:
	@rm -rf $(release_case)
	@mkdir -p $(release_case)
	python3 tests/cases/release_digest_changed_layer/make_case.py $(RELEASE$*_DIGEST) $(release_case)/metal3.txt
	! python3 flow/release_digest.py --expected $(RELEASE$*_DIGEST) --built $(release_case)/metal3.txt \
		> $(release_case)/metal3.log
	grep -x 'release-digest: FAIL  oronsay_mrc Metal3 differs from $(RELEASE$*_DIGEST)' $(release_case)/metal3.log
	! python3 flow/release_digest.py --expected $(RELEASE$*_DIGEST) --built $(release_case)/missing.txt \
		> $(release_case)/missing.log
	grep -x 'release-digest: FAIL  cannot read $(release_case)/missing.txt: No such file or directory' \
		$(release_case)/missing.log
