# 1.2 GHZ GRADE MUTANTS
# The sign-off draw seldom lands in the few lines that the grade changes in pool_gather, so
# tests/mutants/g1200_*.patch mutate them by hand: the data gate's enable, the two arms of
# pool_data, pool_bag, the bag read pointer and the head releases, their selects and the head
# beat's index. Each patch is applied to a copy
# of the grade's RTL and every run of the grade's top design runs on it. The unchanged RTL must
# pass every run first. The target passes only if each mutant builds and fails at least one run,
# and it lists the runs that failed with the line that ended each (without the rows of a bag).
ifeq ($(PART),g1200)

GRADE_MUTANT_DIR  := $(GRADE_DIR)/mutants_hand
GRADE_MUTANT_JSON := $(TOP_DESIGN)
GRADE_MUTANTS     ?= $(sort $(basename $(notdir $(wildcard tests/mutants/g1200_*.patch))))

# The copy's design file names the copy's RTL in place of the grade's.
GRADE_MUTANT_DESIGN = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  swap = lambda files: [f.replace(sys.argv[2] + "/", sys.argv[3] + "/") for f in files]; \
  d["files"] = swap(d["files"]); d["bench"]["files"] = swap(d["bench"]["files"]); \
  json.dump(d, open(sys.argv[4], "w"), indent=2)'

# One copy through the bench: grade_mutant_bench WORK, which holds rtl/.
define grade_mutant_bench
$(GRADE_MUTANT_DESIGN) $(GRADE_MUTANT_JSON) $(GRADE_RTL_DIR) $(1)/rtl $(1)/design.json; \
$(MAKE) --no-print-directory bench-build BENCH_JSON=$(1)/design.json BENCH_DIR=$(1)/bench \
  BENCH_THREADS=$(BENCH_THREADS) > $(1)/build.log 2>&1 || { echo "$$(basename $(1)): the bench does not build"; exit 1; }; \
$(MAKE) --no-print-directory bench BENCH_JSON=$(1)/design.json BENCH_DIR=$(1)/bench \
  BENCH_THREADS=$(BENCH_THREADS) > $(1)/bench.log 2>&1; \
runs=$$(grep -c . $(1)/bench/runs.txt 2>/dev/null); \
[ "$$runs" = "$$expected" ] || { echo "$$(basename $(1)): $$runs of $$expected runs finished"; exit 1; }
endef

.PHONY: grade-mutants

grade-mutants: $(GRADE_SOURCES)
	@[ -n "$(strip $(GRADE_MUTANTS))" ] || { echo "grade-mutants: no mutant patches"; exit 1; }
	@mkdir -p $(GRADE_MUTANT_DIR); summary=$(GRADE_MUTANT_DIR)/summary.txt; : > $$summary; \
	expected=$$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(GRADE_MUTANT_JSON)); \
	\
	work=$(GRADE_MUTANT_DIR)/original; \
	rm -rf $$work; mkdir -p $$work; cp -r $(GRADE_RTL_DIR) $$work/rtl; \
	$(call grade_mutant_bench,$$work); \
	failed=$$(grep -v ' BENCH PASS$$' $$work/bench/runs.txt); \
	[ -z "$$failed" ] || { echo "grade-mutants: the grade's own RTL fails runs"; echo "$$failed"; exit 1; }; \
	echo "original: passed all $$runs runs" | tee -a $$summary; \
	\
	survivors=0; \
	for mutant in $(GRADE_MUTANTS); do \
	  work=$(GRADE_MUTANT_DIR)/$$mutant; \
	  rm -rf $$work; mkdir -p $$work; cp -r $(GRADE_RTL_DIR) $$work/rtl; \
	  patch -d $$work -p1 --no-backup-if-mismatch -s < tests/mutants/$$mutant.patch || { echo "$$mutant: patch does not apply"; exit 1; }; \
	  $(call grade_mutant_bench,$$work); \
	  killed=$$(grep -v ' BENCH PASS$$' $$work/bench/runs.txt); \
	  if [ -n "$$killed" ]; then \
	    echo "$$mutant: killed by $$(echo "$$killed" | wc -l) of $$runs runs" | tee -a $$summary; \
	    echo "$$killed" | sed -e 's/; rows: .*//' -e 's/^/  /' | tee -a $$summary; \
	  else \
	    echo "$$mutant: SURVIVED every run" | tee -a $$summary; \
	    survivors=$$((survivors + 1)); \
	  fi; \
	done; \
	echo "grade-mutants: $$(echo $(GRADE_MUTANTS) | wc -w) mutants, $$survivors survived" | tee -a $$summary; \
	[ $$survivors -eq 0 ]

else

.PHONY: grade-mutants

grade-mutants:
	$(GRADE_MAKE) grade-mutants

endif
