# releases rebuilt from their release commits
# A release is made by its release commit's own Makefile and scripts in an extracted copy of that
# commit, because the flow of this checkout has moved on since.

RELEASES := release13 release14 release15 release16
RECORDED_RELEASES := release14 release15 release16

.PHONY: $(RELEASES) $(RELEASES:%=%-digest-case) $(RECORDED_RELEASES:%=%-digests)

# release 1.3: the release 1.2 base and the metal-only change, up to its mask digests
RELEASE13_COMMIT := c93e06d779718f47aa5529d9c9a65399317dd1aa
RELEASE13_DIR := $(BUILD)/release13_rebuild
RELEASE13_DIGEST := release/r13_gds_digest.txt
RELEASE13_BUILT := $(RELEASE13_DIR)/src/build/release13/reports/gds_digest.txt
RELEASE13_STEPS := route-mrc_chan gds-mrc_chan views-mrc_chan route-oronsay_mrc gds-oronsay_mrc base-check \
	eco-sources eco-synth eco-oronsay_mrc eco-masks

# release 1.4: both levels from the RTL by the plain flow, then their digests
RELEASE14_COMMIT := dcb3dc10bfdb34bbf34ab9f4386f42e4da093302
RELEASE14_DIR := $(BUILD)/release14_rebuild
RELEASE14_DIGEST := release/r14_gds_digest.txt
RELEASE14_BUILT := $(RELEASE14_DIR)/src/build/reports/gds_digest.txt
RELEASE14_STEPS := route-mrc_chan gds-mrc_chan views-mrc_chan route-oronsay_mrc gds-oronsay_mrc gds-digest

# release 1.5: release 1.4's flow with the power recovered, built and digested by the same steps
RELEASE15_COMMIT := 4816e0f98f402933cd4a7fdd07521fc4d252a2ad
RELEASE15_DIR := $(BUILD)/release15_rebuild
RELEASE15_DIGEST := release/r15_gds_digest.txt
RELEASE15_BUILT := $(RELEASE15_DIR)/src/build/reports/gds_digest.txt
RELEASE15_STEPS := $(RELEASE14_STEPS)

# release 1.6: the grade and the long-delay derivative, each product by release 1.4's steps in a
# make of its own, the derivative's levels compared as d2k/mrc_chan and d2k/oronsay_mrc
RELEASE16_COMMIT := c97f769c86e321bc67055377bd05339704b9fe10
RELEASE16_DIR := $(BUILD)/release16_rebuild
RELEASE16_DIGEST := release/r16_gds_digest.txt
RELEASE16_PRODUCTS := g150 d2k
RELEASE16_BUILT := $(RELEASE16_DIR)/src/build/reports/gds_digest.txt d2k=$(RELEASE16_DIR)/src/build/d2k/reports/gds_digest.txt
RELEASE16_STEPS := $(RELEASE14_STEPS)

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

	@for product in $(or $(RELEASE$*_PRODUCTS),""); do \
		log=$(RELEASE$*_DIR)/make$${product:+-$$product}.log; \
		echo "$@: make $${product:+PRODUCT=$$product }$(RELEASE$*_STEPS) in $(RELEASE$*_DIR)/src, log in $$log"; \
		start=$$(date +%s); \
		(cd $(RELEASE$*_DIR)/src && env $(addprefix -u ,$(sort $(release_unset))) \
			make $(if $(THREADS),THREADS=$(THREADS)) $${product:+PRODUCT=$$product} $(RELEASE$*_STEPS)) > $$log 2>&1; \
		status=$$?; \
		echo "$@: make exited with $$status after $$(( ($$(date +%s) - start) / 60 )) minutes"; \
		[ $$status -eq 0 ] || { tail -40 $$log; exit 1; }; \
	done
	python3 flow/release_digest.py --expected $(RELEASE$*_DIGEST) $(addprefix --built ,$(RELEASE$*_BUILT))

# The check must fail on a rebuild whose top differs from the release on one layer, and on a
# rebuild that wrote no digests. Of a release with a derivative it must also fail when only the
# derivative's top differs, read from the derivative's own digest file as its rebuild writes it.
release_case = $(BUILD)/checks/release$*_digest_case
release_derivative = $(filter-out g150,$(RELEASE$*_PRODUCTS))

define release_derivative_case
	python3 tests/cases/release_digest_product_layer/make_case.py $(RELEASE$*_DIGEST) $(release_derivative) \
		$(release_case)/grade.txt $(release_case)/$(release_derivative).txt
	! python3 flow/release_digest.py --expected $(RELEASE$*_DIGEST) --built $(release_case)/grade.txt \
		--built $(release_derivative)=$(release_case)/$(release_derivative).txt > $(release_case)/$(release_derivative).log
	grep -x 'release-digest: FAIL  $(release_derivative)/oronsay_mrc Metal3 differs from $(RELEASE$*_DIGEST)' \
		$(release_case)/$(release_derivative).log
endef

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
	$(if $(release_derivative),$(release_derivative_case))

# The digests of releases 1.4 to 1.6 are taken from the GDS that a release run kept in its clean
# checkout of the release commit, built by make signoff, with that commit's own digest script:
#   make release14-digests R14_TREE=<run R14's checkout>
#   make release15-digests R15_TREE=<run R15's checkout>
#   make release16-digests R16_TREE=<run R18's checkout>
# The tree's status is read without optional locks, so that git does not rewrite its index.
RELEASE14_VERSION := 1.4
RELEASE14_RUN := R14
RELEASE14_LEVELS := mrc_chan oronsay_mrc
RELEASE15_VERSION := 1.5
RELEASE15_RUN := R15
RELEASE15_LEVELS := $(RELEASE14_LEVELS)
RELEASE16_VERSION := 1.6
RELEASE16_RUN := R18
RELEASE16_LEVELS := mrc_chan oronsay_mrc d2k/mrc_chan d2k/oronsay_mrc
release_record = $(BUILD)/release$*_digests
release_git = git --no-optional-locks -C $(R$*_TREE)

$(RECORDED_RELEASES:%=%-digests): release%-digests:
	@test -n "$(R$*_TREE)" || (echo "$@: R$*_TREE must name run $(RELEASE$*_RUN)'s checkout"; exit 1)
	@test "$$($(release_git) rev-parse HEAD)" = $(RELEASE$*_COMMIT) && test -z "$$($(release_git) status --porcelain)" \
		|| (echo "$@: $(R$*_TREE) is not a clean checkout of $(RELEASE$*_COMMIT)"; exit 1)
	rm -rf $(release_record)
	mkdir -p $(release_record)
	git show $(RELEASE$*_COMMIT):flow/gds_digest.py > $(release_record)/gds_digest.py
	cd $(R$*_TREE) && $(PYTHON_EXE) $(abspath $(release_record))/gds_digest.py \
		$(foreach level,$(RELEASE$*_LEVELS),--gds $(level)=build/$(level)/final.gds) \
		--out $(abspath $(release_record))/gds_digest.txt > /dev/null
	(echo "# generated by make $@ with flow/gds_digest.py of release commit $$(echo $(RELEASE$*_COMMIT) | cut -c1-7) from the GDS of run $(RELEASE$*_RUN): GDS digests of release $(RELEASE$*_VERSION) (level, layer group, sha256, shapes)"; \
		grep -v '^#' $(release_record)/gds_digest.txt) > $(RELEASE$*_DIGEST)
