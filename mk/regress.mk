# REGRESSION OF THE RELEASED REVISIONS
# No change after release 1.4 reaches the RTL of revisions 1 to 3, so their benches, coverage,
# mutant draws and revision 3's hand-made mutants run here rather than in CI. Every release runs
# make regress and records it. Each step runs to its end even when an earlier one failed.
REGRESS_DIR   := $(BUILD)/regress
REGRESS_JOBS  ?= 8
REGRESS_CHECKS := lock,design,bench,coverage,mutants

regress_config_partition := codebook_partition
regress_config_top       := embedding_cache
regress_config_eco       := embedding_cache_eco
regress_config_rev3      := embedding_cache_meco
regress_sources_eco      := eco-sources
regress_sources_rev3     := rev3-sources
REGRESS_BENCHES := partition top eco rev3

.PHONY: regress $(addprefix regress-,$(REGRESS_BENCHES)) regress-rev3-mutants

regress:
	@status=0; mkdir -p $(REGRESS_DIR); : > $(REGRESS_DIR)/summary.txt; \
	for step in $(addprefix regress-,$(REGRESS_BENCHES)) regress-rev3-mutants; do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(REGRESS_DIR)/$$step.log 2>&1; then verdict=passed; else verdict=FAILED; status=1; fi; \
	  echo "$$step $$verdict ($$(( $$(date +%s) - start )) s)" | tee -a $(REGRESS_DIR)/summary.txt; \
	done; \
	echo "regress: $$(grep -c ' passed ' $(REGRESS_DIR)/summary.txt) passed, $$(grep -c ' FAILED ' $(REGRESS_DIR)/summary.txt) failed"; \
	exit $$status

# The sign-off command's verdict line decides; --only gives SIGNOFF PARTIAL when all that ran passed.
define regress_bench
regress-$(1): $(regress_sources_$(1))
	@mkdir -p $(REGRESS_DIR)
	signoff run signoff/$(regress_config_$(1)).toml --only $(REGRESS_CHECKS) -j $(REGRESS_JOBS) \
	  --out $(REGRESS_DIR)/$(1) > $(REGRESS_DIR)/$(1).signoff.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL|ERROR|N/A) |^SIGNOFF' $(REGRESS_DIR)/$(1).signoff.log; \
	  [ $$$$status -eq 0 ] && grep -qE '^SIGNOFF (PASS|PARTIAL)' $(REGRESS_DIR)/$(1).signoff.log
endef

$(foreach bench,$(REGRESS_BENCHES),$(eval $(call regress_bench,$(bench))))

regress-rev3-mutants:
	$(MAKE) --no-print-directory rev3-mutants BENCH_THREADS=$(REGRESS_JOBS)
