# release 1.3: the weight hold bit, made in metal alone on the release 1.2 base

.PHONY: base-check eco-masks release-tree

# base
# The base is rebuilt from the frozen files, which must be release 1.2's, and the change is made
# only on a base whose GDS equals release 1.2's at both levels, whole and by layer.
BASE_FILES := eco/base_files.sha256
BASE_DIGEST := eco/r12_gds_digest.txt

base-check: gds-digest
	grep -v '^#' $(BASE_FILES) | sha256sum --quiet --strict -c -
	python3 flow/eco_digest.py --base $(BASE_DIGEST) --built $(GDS_DIGEST) --out $(BUILD)/reports/base_digest.rpt

# The changed top stands in a build tree of its own beside the partition, as copies of the
# partition's files, the base top's stage files and the change's final files. They are copies,
# not links, so that nothing made in the tree can write into the base or the change. Its make
# takes every copied file as made, so that no layout stage of either level runs there, and the
# checks and views of the top read the changed layout and the change's sign-off run.
R13 := $(BUILD)/release13
R13_FINAL := final.odb final.def final.v final_slow.spef final_fast.spef final.gds
ECO_SIGNOFF := $(SIGNOFF_DIR)/oronsay_mrc_eco

release-tree: $(R13)/tree.stamp

$(R13)/tree.stamp: $(addprefix $(ECO_DIR)/,$(R13_FINAL)) $(ECO_SYNTH) $(BUILD)/mrc_chan/final.gds
	rm -rf $(R13)
	mkdir -p $(R13)/oronsay_mrc $(R13)/mrc_chan/views $(R13)/signoff
	find $(TOP_DIR) -maxdepth 1 -type f ! -name '*.sum' -exec cp -p {} $(R13)/oronsay_mrc/ \;
	$(foreach f,$(R13_FINAL),cp -p $(ECO_DIR)/$(f) $(R13)/oronsay_mrc/$(f);)
	cp -p $(ECO_SYNTH) $(R13)/oronsay_mrc/synth.v
	find $(BUILD)/mrc_chan -maxdepth 1 -type f ! -name '*.sum' -exec cp -p {} $(R13)/mrc_chan/ \;
	find $(BUILD)/mrc_chan/views -maxdepth 1 -type f -exec cp -p {} $(R13)/mrc_chan/views/ \;
	ln -sr $(ECO_SIGNOFF) $(R13)/signoff/oronsay_mrc
	ln -sr $(SIGNOFF_DIR)/mrc_chan $(R13)/signoff/mrc_chan
	find $(R13)/oronsay_mrc $(R13)/mrc_chan -type f -printf '-o %p ' > $(R13)/made.txt
	touch $@

# a target of this Makefile, made in the tree of the changed top
# make passes no -o to the makes that a recipe starts, so the list also goes down in STEP_FLAGS.
# The call is one command in a subshell, so that a || before it can not cut the list from it.
r13_make = (made="$$(cat $(R13)/made.txt)" && test -n "$$made" && $(STEP_MAKE) BUILD=$(R13) DESIGN_JSON=$(ECO_SRC)/design.json \
	SPARE_ECO=$(ECO) STEP_FLAGS="$$made" $$made $(1))

release-%: $(R13)/tree.stamp
	$(call r13_make,$*)

# masks that the change makes
# Against release 1.2, only the top's Metal1 to Metal4 and Via1 to Via3 may differ, and the
# partition not at all.
ECO_MASKS := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4

eco-masks: $(R13)/tree.stamp
	$(call r13_make,gds-digest)
	python3 flow/eco_digest.py --base $(BASE_DIGEST) --built $(R13)/reports/gds_digest.txt \
		--may-differ oronsay_mrc:$(ECO_MASKS) --out $(R13)/reports/eco_masks.rpt

# hand-off of release 1.3: the changed top and the unchanged partition, every view read back
handoff: release-handoff-level

# The mask check must fail on a change that also moved the top's Metal5, and the base check on
# the changed top's digests and on a frozen file that is not release 1.2's.
ECO_DIGEST_CASE := $(BUILD)/checks/eco_digest_case

eco-digest-case: $(R13)/tree.stamp
	@mkdir -p $(ECO_DIGEST_CASE)
	test -s $(R13)/reports/gds_digest.txt || $(call r13_make,gds-digest)
	python3 tests/cases/eco_digest_held_layer/make_case.py $(R13)/reports/gds_digest.txt $(ECO_DIGEST_CASE)/metal5.txt
	! python3 flow/eco_digest.py --base $(BASE_DIGEST) --built $(ECO_DIGEST_CASE)/metal5.txt \
		--may-differ oronsay_mrc:$(ECO_MASKS) > $(ECO_DIGEST_CASE)/metal5.log
	grep -x 'eco-digest: FAIL  oronsay_mrc Metal5 differs from the base' $(ECO_DIGEST_CASE)/metal5.log
	! python3 flow/eco_digest.py --base $(BASE_DIGEST) --built $(R13)/reports/gds_digest.txt > $(ECO_DIGEST_CASE)/changed_base.log
	grep -x 'eco-digest: FAIL  oronsay_mrc Metal1 differs from the base' $(ECO_DIGEST_CASE)/changed_base.log
	grep -v '^#' $(BASE_FILES) | awk 'NR == 1 {$$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2)} {print}' \
		> $(ECO_DIGEST_CASE)/base_files.sha256
	! sha256sum --quiet --strict -c $(ECO_DIGEST_CASE)/base_files.sha256 > $(ECO_DIGEST_CASE)/base_files.log 2>&1
	grep -q ': FAILED$$' $(ECO_DIGEST_CASE)/base_files.log
