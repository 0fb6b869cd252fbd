# CONTINUOUS INTEGRATION
# CI_MUTANTS=1 adds the mutant check to the bench steps.
CI_MUTANTS ?= 1

.PHONY: ci
ci:
	CI_MUTANTS=$(filter-out 0,$(CI_MUTANTS)) bash .ci/steps.sh
