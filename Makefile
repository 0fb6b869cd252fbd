# Embedding cache: RTL to GDS for both levels
SHELL        := /bin/bash
LEVELS       := codebook_partition embedding_cache
PARTITION    := codebook_partition
TOP          := embedding_cache
BUILD        := build
.DEFAULT_GOAL := help

# RELEASE
# Release 1.4 is revision 3 as a metal-only ECO on release 1.3's top (mk/top_meco.mk), with release
# 1.3's partition. Release 1.3 puts spare groups into both levels of release 1.2 (mk/spares.mk). Release 1.2 is
# the top after the revision-2 ECO on release 1.1's routed database; the partition is the same
# in 1.1 and 1.2. make RELEASE=1.2 or RELEASE=1.1 signs off an older release instead.
RELEASE ?= 1.4
PARTITION_CONFIG       := codebook_partition
PARTITION_LAYOUT       := $(BUILD)/codebook_partition
PARTITION_SCAN_NETLIST := $(BUILD)/codebook_partition/3_place.v
ifeq ($(RELEASE),1.1)
TOP_CONFIG  := embedding_cache
TOP_LAYOUT  := $(BUILD)/embedding_cache
TOP_SCAN_NETLIST := $(BUILD)/embedding_cache/3_place.v
TOP_DESIGN  := designs/embedding_cache.json
else ifeq ($(RELEASE),1.2)
TOP_CONFIG  := embedding_cache_eco
TOP_LAYOUT  := $(BUILD)/eco/embedding_cache
TOP_SCAN_NETLIST := $(BUILD)/eco/embedding_cache/6_final.v
TOP_DESIGN  := designs/embedding_cache_eco.json
HANDOFF_SOURCE_embedding_cache := $(TOP_LAYOUT)
HANDOFF_RUN_embedding_cache    := $(TOP_CONFIG)
else ifeq ($(RELEASE),1.3)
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
else ifeq ($(RELEASE),1.4)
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
else
$(error RELEASE is 1.1, 1.2, 1.3 or 1.4)
endif

include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make ci         what CI runs (see README)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make model      protocol models (outside CI)"
