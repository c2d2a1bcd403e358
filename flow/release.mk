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

# The changed top stands in a build tree of its own beside the partition, as links to the
# partition's files, the base top's stage files and the change's final files. Its make takes
# every link as made, so that no layout stage of either level runs there, and the checks and
# views of the top read the changed layout and the change's sign-off run.
R13 := $(BUILD)/release13
R13_FINAL := final.odb final.def final.v final_slow.spef final_fast.spef final.gds
ECO_SIGNOFF := $(SIGNOFF_DIR)/oronsay_mrc_eco

release-tree: $(R13)/tree.stamp

$(R13)/tree.stamp: $(addprefix $(ECO_DIR)/,$(R13_FINAL)) $(ECO_SYNTH) $(BUILD)/mrc_chan/final.gds
	rm -rf $(R13)
	mkdir -p $(R13)/oronsay_mrc $(R13)/mrc_chan/views $(R13)/signoff
	find $(TOP_DIR) -maxdepth 1 -type f $(foreach f,$(R13_FINAL) synth.v,! -name $(f)) -exec ln -sr {} $(R13)/oronsay_mrc/ \;
	$(foreach f,$(R13_FINAL),ln -sr $(ECO_DIR)/$(f) $(R13)/oronsay_mrc/$(f);)
	ln -sr $(ECO_SYNTH) $(R13)/oronsay_mrc/synth.v
	find $(BUILD)/mrc_chan -maxdepth 1 -type f -exec ln -sr {} $(R13)/mrc_chan/ \;
	find $(BUILD)/mrc_chan/views -maxdepth 1 -type f -exec ln -sr {} $(R13)/mrc_chan/views/ \;
	ln -sr $(ECO_SIGNOFF) $(R13)/signoff/oronsay_mrc
	ln -sr $(SIGNOFF_DIR)/mrc_chan $(R13)/signoff/mrc_chan
	touch $@

# a target of this Makefile, made in the tree of the changed top
# make passes no -o to the makes that a recipe starts, so the list also goes down in STEP_FLAGS.
r13_links = $$(find $(R13)/oronsay_mrc $(R13)/mrc_chan -type l -printf '-o %p ')
r13_make = links="$(r13_links)"; $(STEP_MAKE) BUILD=$(R13) DESIGN_JSON=$(ECO_SRC)/design.json SPARE_ECO=$(ECO) \
	STEP_FLAGS="$$links" $$links $(1)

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
