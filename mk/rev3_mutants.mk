# REVISION 3 MUTANTS
# The sign-off draw holds no mutant of revision 3's logic, so tests/mutants/rev3_*.patch mutate
# it by hand: the stall flag's set, clear, address decode, priority and reset, the STATUS read of bit 2,
# the ID and the separate clear of stray_fill. Each patch is applied to a copy of build/rev3/rtl, and every run of the revision-3 bench
# runs on it, then the lookup_stall test alone. The target passes only if each mutant builds,
# fails at least one run and fails lookup_stall alone. It lists the failing runs with the line
# that ended each.
REV3_MUTANT_DIR     := $(BUILD)/rev3_mutants_hand
REV3_MUTANT_JSON    := designs/embedding_cache_rev3.json
REV3_MUTANTS        ?= $(sort $(basename $(notdir $(wildcard tests/mutants/rev3_*.patch))))

.PHONY: rev3-mutants

rev3-mutants: $(BUILD)/rev3/sources.stamp
	@[ -n "$(strip $(REV3_MUTANTS))" ] || { echo "rev3-mutants: no mutant patches"; exit 1; }
	@mkdir -p $(REV3_MUTANT_DIR); : > $(REV3_MUTANT_DIR)/summary.txt; survivors=0; \
	for mutant in $(REV3_MUTANTS); do \
	  work=$(REV3_MUTANT_DIR)/$$mutant; \
	  rm -rf $$work; mkdir -p $$work; \
	  cp -r $(REV3_RTL_DIR) $$work/rtl; \
	  patch -d $$work -p1 --no-backup-if-mismatch -s < tests/mutants/$$mutant.patch || { echo "$$mutant: patch does not apply"; exit 1; }; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [f.replace(sys.argv[2] + "/", sys.argv[3] + "/") for f in d["files"]]; \
	    json.dump(d, open(sys.argv[4], "w"), indent=2)' \
	    $(REV3_MUTANT_JSON) $(REV3_RTL_DIR) $$work/rtl $$work/design.json; \
	  $(MAKE) --no-print-directory bench-build BENCH_JSON=$$work/design.json BENCH_DIR=$$work/bench \
	    BENCH_THREADS=$(BENCH_THREADS) > $$work/build.log 2>&1 || { echo "$$mutant: the bench does not build"; exit 1; }; \
	  $(MAKE) --no-print-directory bench BENCH_JSON=$$work/design.json BENCH_DIR=$$work/bench \
	    BENCH_THREADS=$(BENCH_THREADS) > $$work/bench.log 2>&1; \
	  runs=$$(grep -c . $$work/bench/runs.txt 2>/dev/null); \
	  expected=$$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(REV3_MUTANT_JSON)); \
	  [ "$$runs" = "$$expected" ] || { echo "$$mutant: $$runs of $$expected runs finished"; exit 1; }; \
	  killed=$$(grep -v ' BENCH PASS$$' $$work/bench/runs.txt); \
	  $$work/bench/obj/bench +test=lookup_stall +seed=1 $(BENCH_PERIOD) > $$work/alone.log 2>&1; \
	  alone=$$(grep -v '^- ' $$work/alone.log | grep -v '^$$' | tail -n 1); \
	  if [ -n "$$killed" ] && [ "$$alone" != "BENCH PASS" ]; then \
	    echo "$$mutant: killed by $$(echo "$$killed" | wc -l) of $$runs runs and by lookup_stall alone" | tee -a $(REV3_MUTANT_DIR)/summary.txt; \
	  else \
	    echo "$$mutant: SURVIVED $$([ -n "$$killed" ] && echo lookup_stall alone || echo every run)" | tee -a $(REV3_MUTANT_DIR)/summary.txt; \
	    survivors=$$((survivors + 1)); \
	  fi; \
	  { [ -z "$$killed" ] || echo "$$killed"; echo "+test=lookup_stall +seed=1 alone: $$alone"; } | sed 's/^/  /' | tee -a $(REV3_MUTANT_DIR)/summary.txt; \
	done; \
	echo "rev3-mutants: $$(echo $(REV3_MUTANTS) | wc -w) mutants, $$survivors survived" | tee -a $(REV3_MUTANT_DIR)/summary.txt; \
	[ $$survivors -eq 0 ]
