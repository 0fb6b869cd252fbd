# HAND-OFF SET
# What chip integration takes of each level, under build/handoff/LEVEL/: GDS, final netlist,
# sign-off's extracted SPEF, the SDC of each mode at each corner, the abstract and the timing
# views, and a list of the files. Each SDC's port delays are resolved at its corner on that SPEF.
HANDOFF_DIR          := $(BUILD)/handoff
HANDOFF_MODES        := func shift
HANDOFF_CORNERS      := SS TT FF
HANDOFF_TOLERANCE_PS := 1.0
HANDOFF_BLOCKS_embedding_cache := codebook_partition
# Sign-off writes each level's run here, and its report names the files that it judged.
HANDOFF_SIGNOFF      := $(SIGNOFF_OUT)

# SOURCES
# Each level is handed off from a build folder (6_final.gds, .v, .odb and .def, and views/) and
# from the sign-off run that judged it, named by its configuration (signoff/NAME.toml, run folder
# $(HANDOFF_SIGNOFF)/NAME). An ECO of the top, for example, is handed off with
# HANDOFF_SOURCE_embedding_cache=$(BUILD)/eco/embedding_cache HANDOFF_RUN_embedding_cache=embedding_cache_eco.
$(foreach level,$(LEVELS),$(eval HANDOFF_SOURCE_$(level) ?= $(BUILD)/$(level)))
$(foreach level,$(LEVELS),$(eval HANDOFF_RUN_$(level) ?= $(level)))
handoff_run = $(HANDOFF_SIGNOFF)/$(HANDOFF_RUN_$(1))
# A mode's constraints: the level's flow SDC in func, which the grade names, and the shift SDC.
handoff_mode_sdc = $(if $(filter func,$(2)),$(FLOW_SDC_$(1)),constraints/$(2)/$(1).sdc)
handoff_views = $(HANDOFF_SOURCE_$(1))/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SOURCE_$(1))/views/$(1)_$(corner).lib)

handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v .spef .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
    $(call handoff_sdc,$(1))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(call handoff_files,$(level)))

.PHONY: handoff handoff-part handoff-check
handoff-part: $(HANDOFF_DIR)/MANIFEST handoff-check

# Release 1.5 hands off both parts, the grade's under build/g1200/handoff.
handoff: handoff-part $(if $(filter 1.5,$(RELEASE)),$(if $(GRADE),,handoff-1200))

# SIGN-OFF RUNS
# A missing report is made by a sign-off run. A report of another layout is not rerun here: the
# list below refuses it.
$(call handoff_run,codebook_partition)/report.json: | $(HANDOFF_SOURCE_codebook_partition)/6_final.gds \
    $(call handoff_views,codebook_partition)
	signoff run signoff/$(HANDOFF_RUN_codebook_partition).toml -j $(SIGNOFF_JOBS)

$(call handoff_run,embedding_cache)/report.json: | $(call handoff_run,codebook_partition)/report.json \
    $(HANDOFF_SOURCE_embedding_cache)/6_final.gds
	signoff run signoff/$(HANDOFF_RUN_embedding_cache).toml -j $(SIGNOFF_JOBS)

# handoff_copy TARGET SOURCE
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# handoff_constraints LEVEL MODE CORNER
define handoff_constraints
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(HANDOFF_SOURCE_$(1))/6_final.odb $(call handoff_run,$(1))/report.json \
    $(call handoff_mode_sdc,$(1),$(2)) constraints/environment.sdc flow/scripts/handoff_sdc.tcl flow/scripts/lib.tcl \
    $(FLOW_BLOCK_LEF_$(1)) $(FLOW_BLOCK_LIB_$(1))
	@mkdir -p $$(@D) $(HANDOFF_SOURCE_$(1))/logs
	@FLOW_LEVEL=$(1) FLOW_RESULTS=$(HANDOFF_SOURCE_$(1)) FLOW_THREADS=$(or $(FLOW_THREADS),4) \
	FLOW_SDC=$(call handoff_mode_sdc,$(1),$(2)) FLOW_BLOCK_LEF="$(FLOW_BLOCK_LEF_$(1))" FLOW_BLOCK_LIB="$(FLOW_BLOCK_LIB_$(1))" \
	HANDOFF_CORNER=$(3) HANDOFF_SPEF=$(call handoff_run,$(1))/parasitics/$(3).spef HANDOFF_OUTPUT=$$@ \
	HANDOFF_SIGNOFF_SDC=$(call handoff_run,$(1))/timing/$(2)/$(3)/effective.sdc \
	$(PNR) -threads $(or $(FLOW_THREADS),4) -no_splash -exit flow/scripts/handoff_sdc.tcl \
	    > $(HANDOFF_SOURCE_$(1))/logs/handoff_$(2)_$(3).log 2>&1 \
	    || { tail -5 $(HANDOFF_SOURCE_$(1))/logs/handoff_$(2)_$(3).log; rm -f $$@; exit 1; }
	@$(FLOW_PYTHON) flow/log_check.py $(HANDOFF_SOURCE_$(1))/logs/handoff_$(2)_$(3).log || { rm -f $$@; exit 1; }
	@grep '^handoff' $(HANDOFF_SOURCE_$(1))/logs/handoff_$(2)_$(3).log
endef

# handoff_level LEVEL
# Sign-off extracts every corner afresh, and ASAP7's one set of rules gives the same file at each,
# so one SPEF serves all corners. The copy stops if they ever differ.
define handoff_level
$(HANDOFF_SOURCE_$(1))/6_final.v: $(HANDOFF_SOURCE_$(1))/6_final.odb ;

$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).gds,$(HANDOFF_SOURCE_$(1))/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).v,$(HANDOFF_SOURCE_$(1))/6_final.v))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1).lef,$(HANDOFF_SOURCE_$(1))/views/$(1).lef))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_copy,$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib,$(HANDOFF_SOURCE_$(1))/views/$(1)_$(corner).lib)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(1),$(mode),$(corner)))))

$(HANDOFF_DIR)/$(1)/$(1).spef: $(call handoff_run,$(1))/report.json
	@mkdir -p $$(@D)
	@for corner in $(HANDOFF_CORNERS); do \
	    cmp -s $(call handoff_run,$(1))/parasitics/SS.spef $(call handoff_run,$(1))/parasitics/$$$$corner.spef \
	    || { echo "handoff: sign-off's $$$$corner parasitics of $(1) differ from SS; one SPEF can't serve"; exit 1; }; \
	done
	cp $(call handoff_run,$(1))/parasitics/SS.spef $$@
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# LIST
# The partition's GDS and views must be those that the top's stages and sign-off run recorded.
# Sign-off's reports and the stage stamps name each file by its path, matched here by its last
# folders.
# A level's files are named from its folder below the build folder, since an ECO's report also
# names the start's files, which share their last folders (eco/embedding_cache against
# embedding_cache).
# The key keeps the grade's folder (g1200/...), since the grade's top report also records release
# 1.4's top DEF, which its [frozen] table reads.
handoff_key = $(patsubst $(ROOT_BUILD)/%,%,$(HANDOFF_SOURCE_$(1)))
HANDOFF_PARTITION := $(HANDOFF_DIR)/codebook_partition/codebook_partition
HANDOFF_VIEWS     := $(notdir $(HANDOFF_SOURCE_codebook_partition))/views/codebook_partition
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) flow/handoff_list.py
	$(FLOW_PYTHON) flow/handoff_list.py --handoff $(HANDOFF_DIR) $(addprefix --level ,$(LEVELS)) \
	    $(foreach level,$(LEVELS),--report $(call handoff_run,$(level))/report.json \
	        --signed $(HANDOFF_DIR)/$(level)/$(level).gds=$(call handoff_key,$(level))/6_final.gds \
	        --signed $(HANDOFF_SOURCE_$(level))/6_final.def=$(call handoff_key,$(level))/6_final.def \
	        $(foreach mode,$(HANDOFF_MODES),--signed $(call handoff_mode_sdc,$(level),$(mode)))) \
	    --signed $(HANDOFF_PARTITION).lef=$(HANDOFF_VIEWS).lef \
	    $(foreach corner,$(HANDOFF_CORNERS),--signed $(HANDOFF_PARTITION)_$(corner).lib=$(HANDOFF_VIEWS)_$(corner).lib) \
	    --stamp $(HANDOFF_SOURCE_embedding_cache)/6_final.stamp \
	    --built $(HANDOFF_PARTITION).lef=$(HANDOFF_VIEWS).lef --built $(HANDOFF_PARTITION)_SS.lib=$(HANDOFF_VIEWS)_SS.lib

# READ-BACK CHECK
# Each level, mode and corner timed from the set's own files in a fresh session, against the
# slack that sign-off reported, and over every endpoint of each check in sign-off's own list, one
# path for each path group that reaches the endpoint. A session that fails leaves no figures,
# which fails the comparison.
# handoff_timing LEVEL MODE CORNER
handoff_timing = result=$(HANDOFF_DIR)/check/$(1)_$(2)_$(3); rm -f $$result $$result.ends; \
    HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_BLOCKS="$(HANDOFF_BLOCKS_$(1))" HANDOFF_REPORT=$$result \
    $(SIGNOFF_TIMER) -threads $(or $(FLOW_THREADS),4) -no_splash -exit signoff/scripts/handoff_timing.tcl > $$result.log 2>&1 \
    || { tail -3 $$result.log; rm -f $$result; }; \
    $(FLOW_PYTHON) flow/log_check.py $$result.log || rm -f $$result;

handoff-check: $(HANDOFF_FILES)
	@mkdir -p $(HANDOFF_DIR)/check
	@$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(call handoff_timing,$(level),$(mode),$(corner)))))
	$(FLOW_PYTHON) signoff/scripts/handoff_compare.py --results $(HANDOFF_DIR)/check \
	    $(foreach level,$(LEVELS),--report $(level)=$(call handoff_run,$(level))/report.json) \
	    --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --tolerance-ps $(HANDOFF_TOLERANCE_PS)
