# 1.2 GHZ GRADE
# Release 1.5's second part is revision 3 with the grade's RTL patch (eco/g1200/), built anew at
# 0.833 ns under build/g1200/ with the grade's constraints (constraints/func/*_1200.sdc) and
# layout folders (flow/g1200/). make GRADE=1200 TARGET makes any target of the grade, and the
# part-level targets below start it from the main make.
GRADE_MAKE = $(MAKE) --no-print-directory RELEASE=1.5 GRADE=1200

ifeq ($(PART),g1200)

# SOURCES
# Revision 3's sources under build/g1200/rev3/, then the grade's patches.
GRADE_SOURCES := $(GRADE_DIR)/sources.stamp

.PHONY: grade-sources
grade-sources: $(GRADE_SOURCES)

$(GRADE_SOURCES): $(BUILD)/rev3/sources.stamp eco/g1200/rtl.patch $(wildcard eco/g1200/tb.patch)
	rm -rf $(GRADE_RTL_DIR) $(GRADE_TB_DIR)
	cp -r $(BUILD)/rev3/rtl $(GRADE_RTL_DIR)
	cp -r $(BUILD)/rev3/tb $(GRADE_TB_DIR)
	patch -d $(GRADE_DIR) -p1 --no-backup-if-mismatch -s < eco/g1200/rtl.patch
	if [ -f eco/g1200/tb.patch ]; then patch -d $(GRADE_DIR) -p1 --no-backup-if-mismatch -s < eco/g1200/tb.patch; fi
	touch $@

# SPARE GROUPS
# Planned on the placed DEF of each level and put in at the start of the clock-tree stage
# (flow/g1200/spares.tcl), so that the tree, repair and routing see them. The Makefile names the
# plan among that stage's inputs.
grade_spare_lef_codebook_partition = $(FLOW_CELL_LEF) $(FLOW_MACRO_LEF_codebook_partition)
grade_spare_lef_embedding_cache    = $(FLOW_CELL_LEF) $(FLOW_MACRO_LEF_embedding_cache) $(FLOW_BLOCK_LEF_embedding_cache)

define grade_spares
$(BUILD)/$(1)/spare_plan.tcl: $(BUILD)/$(1)/3_place.odb flow/spares.toml flow/scripts/spare_plan.py
	python3 flow/scripts/spare_plan.py --def $(BUILD)/$(1)/3_place.def $$(addprefix --lef ,$$(grade_spare_lef_$(1))) \
	  --config flow/spares.toml --level $(1) --tcl $$@ --report $(BUILD)/$(1)/spare_plan.rpt
	@head -2 $(BUILD)/$(1)/spare_plan.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call grade_spares,$(level))))

# SIGN-OFF
# SIGNOFF_FLAGS=--record renews the configurations' rows of runs/signoff.csv.
# The top's [frozen] table compares its outline and pins with release 1.4's top, which the main
# make builds first (build/meco/embedding_cache/6_final.def).
.PHONY: signoff-codebook_partition_1200 signoff-embedding_cache_1200 release-codebook_partition_1200 \
    release-embedding_cache_1200 check-grade-spares

signoff-codebook_partition_1200: gds-codebook_partition views-codebook_partition $(GRADE_SOURCES)
	signoff run signoff/codebook_partition_1200.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-embedding_cache_1200: signoff-codebook_partition_1200 .WAIT signoff-top-1200

# The top alone, once the partition's run stands beside it.
signoff-top-1200: gds-embedding_cache views-embedding_cache $(ROOT_BUILD)/meco/embedding_cache/6_final.def
	signoff run signoff/embedding_cache_1200.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

# The grade's part of make signoff in two steps, so that the partition's run and the top's layout
# need not wait for release 1.4's top, which the top's [frozen] table reads.
.PHONY: signoff-1200-first signoff-1200-rest signoff-top-1200
signoff-1200-first: signoff-codebook_partition_1200 gds-embedding_cache views-embedding_cache
signoff-1200-rest: signoff-top-1200 .WAIT flat-timing .WAIT own-checks

release-codebook_partition_1200: gds-codebook_partition views-codebook_partition $(GRADE_SOURCES)
	signoff run signoff/codebook_partition_1200.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/codebook_partition_1200

release-embedding_cache_1200: release-codebook_partition_1200 gds-embedding_cache views-embedding_cache \
    $(ROOT_BUILD)/meco/embedding_cache/6_final.def
	signoff run signoff/embedding_cache_1200.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/embedding_cache_1200

# THE CHANGE AGAINST REVISION 3
# The grade's pool_gather proved equal to revision 3's at every port and cycle, both ways from any
# power-up and from a reset, with scan_en held (review/run_proofs.sh); the proof seen to tell apart
# three mutants and to find scan_en free and the redundant gate term as expected; and both modules
# in one four-state simulation with back-pressure, resets mid-bag and free inputs
# (review/review.mk).
.PHONY: check-grade-pair
check-grade-pair: $(GRADE_SOURCES)
	$(MAKE) --no-print-directory -f review/review.mk review-proofs review-sim review-sim-mutants TOOL_THREADS=$(TOOL_THREADS)

# SPARE COUNT AND REACH
# Every group whole, on tie nets alone, outputs open, on no scan chain, and a spare flop within
# reach of every control register, on both final layouts.
check-grade-spares: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.odb)
	python3 flow/scripts/spare_count.py --config flow/spares.toml \
	  $(addprefix --lef ,$(sort $(grade_spare_lef_codebook_partition) $(grade_spare_lef_embedding_cache))) \
	  $(foreach level,$(LEVELS),--level $(level):$(BUILD)/$(level)/spare_plan.tcl:$(BUILD)/$(level)/6_final.v:$(BUILD)/$(level)/6_final.def:$(BUILD)/$(level)/scan_chains.rpt)

else

# PARTS OF RELEASE 1.5
# signoff-1100 signs off release 1.4's part as released and compares its layouts with the
# checksums of its clean-checkout run (meco-01); signoff-1200 builds and signs off the grade.
.PHONY: signoff-1100 signoff-1200 release-1100 release-1200 handoff-1100 handoff-1200 check-release-1.4

check-release-1.4: $(TOP_LAYOUT)/6_final.odb $(TOP_LAYOUT)/scan_chains.rpt $(PARTITION_LAYOUT)/6_final.odb
	cd $(BUILD) && sha256sum --quiet --strict -c $(CURDIR)/eco/rev3/release.sha256 \
	  || { echo "release 1.4: the layouts differ from meco-01's"; exit 1; }
	@echo "release 1.4: DEF, netlist and chain report of both levels equal meco-01's"

signoff-1100: signoff-part check-release-1.4

.PHONY: signoff-1200-first
signoff-1200-first:
	$(GRADE_MAKE) signoff-1200-first

signoff-1200: signoff-1200-first $(ROOT_BUILD)/meco/embedding_cache/6_final.def
	$(GRADE_MAKE) signoff-1200-rest

release-1100: release-$(PARTITION_CONFIG) release-$(TOP_CONFIG)

release-1200: $(ROOT_BUILD)/meco/embedding_cache/6_final.def
	$(GRADE_MAKE) release

handoff-1100: handoff-part

handoff-1200:
	$(GRADE_MAKE) handoff-part

endif
