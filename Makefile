# Embedding cache: RTL to GDS for both levels
SHELL        := /bin/bash
LEVELS       := codebook_partition embedding_cache
PARTITION    := codebook_partition
TOP          := embedding_cache
BUILD        := build
.DEFAULT_GOAL := help

# RELEASE
# Release 1.2 is the top after the revision-2 ECO on release 1.1's routed database; the
# partition is the same in both. make RELEASE=1.1 signs off release 1.1's top instead.
RELEASE ?= 1.2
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
else
$(error RELEASE is 1.1 or 1.2)
endif

include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make ci         what CI runs (see README)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make model      protocol models (outside CI)"
