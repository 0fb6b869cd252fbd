# Embedding cache: RTL to GDS for both levels
SHELL        := /bin/bash
LEVELS       := codebook_partition embedding_cache
PARTITION    := codebook_partition
TOP          := embedding_cache
.DEFAULT_GOAL := help

# RELEASE
# Release 1.5 ships two speed grades of revision 3. The 1.1 GHz part is release 1.4 as released;
# the 1.2 GHz grade is implemented anew from revision 3's RTL with the grade's changes
# (mk/grade.mk), and make builds it with GRADE=1200 in a build folder of its own.
# Release 1.4 is revision 3 as a metal-only ECO on release 1.3's top (mk/top_meco.mk), with release
# 1.3's partition. Release 1.3 puts spare groups into both levels of release 1.2 (mk/spares.mk). Release 1.2 is
# the top after the revision-2 ECO on release 1.1's routed database; the partition is the same
# in 1.1 and 1.2. make RELEASE=1.4 ... RELEASE=1.1 signs off an older release instead.
RELEASE ?= 1.5
GRADE   ?=
ifneq ($(GRADE),)
ifneq ($(GRADE),1200)
$(error GRADE is 1200 or empty)
endif
ifneq ($(RELEASE),1.5)
$(error the 1.2 GHz grade is part of release 1.5)
endif
endif

# PART is what this make builds: the 1.1 GHz part of a release, or the grade.
PART := $(if $(GRADE),g$(GRADE),$(if $(filter 1.5,$(RELEASE)),1.4,$(RELEASE)))

# Sign-off writes its runs under build/signoff whatever the part, and the grade builds under
# build/g1200.
ROOT_BUILD  := build
SIGNOFF_OUT := $(ROOT_BUILD)/signoff
BUILD       := $(if $(GRADE),$(ROOT_BUILD)/g$(GRADE),$(ROOT_BUILD))

PARTITION_CONFIG       := codebook_partition
PARTITION_LAYOUT       := $(BUILD)/codebook_partition
PARTITION_SCAN_NETLIST := $(BUILD)/codebook_partition/3_place.v
ifeq ($(PART),1.1)
TOP_CONFIG  := embedding_cache
TOP_LAYOUT  := $(BUILD)/embedding_cache
TOP_SCAN_NETLIST := $(BUILD)/embedding_cache/3_place.v
TOP_DESIGN  := designs/embedding_cache.json
else ifeq ($(PART),1.2)
TOP_CONFIG  := embedding_cache_eco
TOP_LAYOUT  := $(BUILD)/eco/embedding_cache
TOP_SCAN_NETLIST := $(BUILD)/eco/embedding_cache/6_final.v
TOP_DESIGN  := designs/embedding_cache_eco.json
HANDOFF_SOURCE_embedding_cache := $(TOP_LAYOUT)
HANDOFF_RUN_embedding_cache    := $(TOP_CONFIG)
else ifeq ($(PART),1.3)
PARTITION_CONFIG       := codebook_partition_spare
PARTITION_LAYOUT       := $(BUILD)/spare/codebook_partition
PARTITION_SCAN_NETLIST := $(BUILD)/spare/codebook_partition/6_final.v
TOP_CONFIG  := embedding_cache_spare
TOP_LAYOUT  := $(BUILD)/spare/embedding_cache
TOP_SCAN_NETLIST := $(BUILD)/spare/embedding_cache/6_final.v
TOP_DESIGN  := designs/embedding_cache_eco.json
HANDOFF_SOURCE_codebook_partition := $(PARTITION_LAYOUT)
HANDOFF_RUN_codebook_partition    := $(PARTITION_CONFIG)
HANDOFF_SOURCE_embedding_cache    := $(TOP_LAYOUT)
HANDOFF_RUN_embedding_cache       := $(TOP_CONFIG)
else ifeq ($(PART),1.4)
PARTITION_CONFIG       := codebook_partition_spare
PARTITION_LAYOUT       := $(BUILD)/spare/codebook_partition
PARTITION_SCAN_NETLIST := $(BUILD)/spare/codebook_partition/6_final.v
TOP_CONFIG  := embedding_cache_meco
TOP_LAYOUT  := $(BUILD)/meco/embedding_cache
TOP_SCAN_NETLIST := $(BUILD)/meco/embedding_cache/6_final.v
TOP_DESIGN  := designs/embedding_cache_rev3.json
HANDOFF_SOURCE_codebook_partition := $(PARTITION_LAYOUT)
HANDOFF_RUN_codebook_partition    := $(PARTITION_CONFIG)
HANDOFF_SOURCE_embedding_cache    := $(TOP_LAYOUT)
HANDOFF_RUN_embedding_cache       := $(TOP_CONFIG)
else ifeq ($(PART),g1200)
# 1.2 GHZ GRADE
# Both levels through the whole flow from revision 3's RTL with the grade's patch
# (eco/g1200/rtl.patch), with the grade's constraints and layout settings (flow/g1200/).
GRADE_DIR     := $(BUILD)
GRADE_RTL_DIR := $(GRADE_DIR)/rtl
GRADE_TB_DIR  := $(GRADE_DIR)/tb
PARTITION_CONFIG       := codebook_partition_1200
PARTITION_SCAN_NETLIST := $(BUILD)/codebook_partition/6_final.v
TOP_CONFIG  := embedding_cache_1200
TOP_LAYOUT  := $(BUILD)/embedding_cache
TOP_SCAN_NETLIST := $(BUILD)/embedding_cache/6_final.v
TOP_DESIGN  := designs/embedding_cache_1200.json
HANDOFF_RUN_codebook_partition := $(PARTITION_CONFIG)
HANDOFF_RUN_embedding_cache    := $(TOP_CONFIG)
SYNTH_SDC_codebook_partition := constraints/func/codebook_partition_1200.sdc
SYNTH_SDC_embedding_cache    := constraints/func/embedding_cache_1200.sdc
FLOW_SDC_codebook_partition  := $(SYNTH_SDC_codebook_partition)
FLOW_SDC_embedding_cache     := $(SYNTH_SDC_embedding_cache)
FLOW_LEVEL_DIR_codebook_partition   := flow/g1200/codebook_partition
FLOW_LEVEL_DIR_embedding_cache      := flow/g1200/embedding_cache
FLOW_LEVEL_FILES_codebook_partition := flow/g1200/clock_lib.tcl flow/g1200/codebook_partition/*.tcl
FLOW_LEVEL_FILES_embedding_cache    := flow/g1200/clock_lib.tcl flow/g1200/embedding_cache/*.tcl
$(foreach level,$(LEVELS),$(eval FLOW_STAGE_INPUTS_$(level)_cts := $(BUILD)/$(level)/spare_plan.tcl flow/g1200/spares.tcl))
$(foreach level,$(LEVELS),$(eval FLOW_STAGE_ENV_$(level)_cts := FLOW_SPARE_PLAN=$(BUILD)/$(level)/spare_plan.tcl))
else
$(error RELEASE is 1.1, 1.2, 1.3, 1.4 or 1.5)
endif

include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make ci         what CI runs (see README)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make model      protocol models (outside CI)"
