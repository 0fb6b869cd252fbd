# Embedding cache: RTL to GDS for both levels
SHELL        := /bin/bash
LEVELS       := codebook_partition embedding_cache
PARTITION    := codebook_partition
TOP          := embedding_cache
BUILD        := build
.DEFAULT_GOAL := help

include tools/tools.mk
-include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "make ci         what CI runs (see README)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"
	@echo "make model      protocol models (outside CI)"
