include tools/tools.mk

REVIEW_DIR   := build/review
REVIEW_SEEDS ?= 1 2 3 4
GRADE_SRC    := build/g1200
PAIR_FILES    = $(REVIEW_DIR)/sim/pool_gather_rev3.sv $(GRADE_SRC)/rtl/top/pool_gather.sv \
                $(GRADE_SRC)/rtl/common/clock_gate.sv $(GRADE_SRC)/bench/kit_cells.v review/pool_gather_pair_tb.sv

.PHONY: review-sources review-sim review-proofs

review-sources:
	$(MAKE) --no-print-directory GRADE=1200 grade-sources $(GRADE_SRC)/bench/kit_cells.v

# Revision 3's module under another name, so that both designs run in one simulation.
$(REVIEW_DIR)/sim/pool_gather_rev3.sv: review-sources
	mkdir -p $(@D)
	sed 's/^module pool_gather (/module pool_gather_rev3 (/' $(GRADE_SRC)/rev3/rtl/top/pool_gather.sv > $@
	grep -q '^module pool_gather_rev3 (' $@

# SIDE-BY-SIDE SIMULATION
# Revision 3's pool_gather and the grade's in one four-state run, outputs compared every cycle.
review-sim: $(REVIEW_DIR)/sim/pool_gather_rev3.sv
	printf '%s\n' $(PAIR_FILES) > $(REVIEW_DIR)/sim/files.f
	@failed=0; for seed in $(REVIEW_SEEDS); do \
	  timeout 900 $(SIM) -f $(REVIEW_DIR)/sim/files.f --top pool_gather_pair_tb --seed $$seed +seed=$$seed \
	    > $(REVIEW_DIR)/sim/seed$$seed.log 2>&1; status=$$?; \
	  grep -hE '^(COVERAGE|XREADY)' $(REVIEW_DIR)/sim/seed$$seed.log; \
	  verdict=$$(grep -E '^PAIR (PASS|FAIL)' $(REVIEW_DIR)/sim/seed$$seed.log | tail -n 1); \
	  echo "seed $$seed: exit $$status, $${verdict:-no verdict}"; \
	  [ $$status -eq 0 ] && [ "$$verdict" = "PAIR PASS" ] || failed=1; \
	done; exit $$failed

# PROOFS
review-proofs: review-sources
	THREADS=$(TOOL_THREADS) bash review/run_proofs.sh

# MUTANTS
# The same simulation on mutants of the grade must fail, except gate_ready_only, which is equivalent.
REVIEW_MUTANTS ?= gate_held_only held_loads_mid_bag bag_ready_arm_held

.PHONY: review-sim-mutants
review-sim-mutants: $(REVIEW_DIR)/sim/pool_gather_rev3.sv
	@failed=0; for mutant in $(REVIEW_MUTANTS) gate_ready_only; do \
	  dir=$(REVIEW_DIR)/sim/mutants/$$mutant; rm -rf $$dir; mkdir -p $$dir/rtl/top; \
	  cp $(GRADE_SRC)/rtl/top/pool_gather.sv $$dir/rtl/top/; \
	  patch -d $$dir -p1 --batch -s < review/mutants/$$mutant.patch || { echo "$$mutant: patch failed"; failed=1; continue; }; \
	  printf '%s\n' $(subst $(GRADE_SRC)/rtl/top/pool_gather.sv,$$dir/rtl/top/pool_gather.sv,$(PAIR_FILES)) > $$dir/files.f; \
	  timeout 900 $(SIM) -f $$dir/files.f --top pool_gather_pair_tb --seed 1 +seed=1 > $$dir/sim.log 2>&1; status=$$?; \
	  first=$$(grep -m 1 -E '^ERROR' $$dir/sim.log); \
	  if [ $$mutant = gate_ready_only ]; then \
	    grep -qx 'PAIR PASS' $$dir/sim.log && [ $$status -eq 0 ] && echo "$$mutant: passes, as an equivalent mutant must" \
	      || { echo "$$mutant: FAILED (exit $$status) $$first"; failed=1; }; \
	  else \
	    [ $$status -ne 0 ] && ! grep -qx 'PAIR PASS' $$dir/sim.log && echo "$$mutant: killed: $$first" \
	      || { echo "$$mutant: NOT KILLED"; failed=1; }; \
	  fi; \
	done; exit $$failed

# The locked bench on the grade's RTL with each mutant, at the grade's period. A mutant that passes
# every run is listed as surviving; the target fails only if a run cannot be built or finished.
REVIEW_BENCH_JSON := designs/embedding_cache_1200.json

.PHONY: review-bench-mutants
review-bench-mutants: review-sources
	@mkdir -p $(REVIEW_DIR)/bench_mutants; : > $(REVIEW_DIR)/bench_mutants/summary.txt; \
	expected=$$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(REVIEW_BENCH_JSON)); \
	for mutant in $(REVIEW_MUTANTS); do \
	  work=$(REVIEW_DIR)/bench_mutants/$$mutant; rm -rf $$work; mkdir -p $$work; \
	  cp -r $(GRADE_SRC)/rtl $$work/rtl; \
	  patch -d $$work -p1 --batch -s < review/mutants/$$mutant.patch || { echo "$$mutant: patch does not apply"; exit 1; }; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	    d["files"] = [f.replace(sys.argv[2] + "/", sys.argv[3] + "/") for f in d["files"]]; \
	    json.dump(d, open(sys.argv[4], "w"), indent=2)' \
	    $(REVIEW_BENCH_JSON) $(GRADE_SRC)/rtl $$work/rtl $$work/design.json; \
	  $(MAKE) --no-print-directory GRADE=1200 bench BENCH_JSON=$$work/design.json BENCH_DIR=$$work/bench \
	    BENCH_THREADS=4 > $$work/bench.log 2>&1; \
	  runs=$$(grep -c . $$work/bench/runs.txt 2>/dev/null); \
	  [ "$$runs" = "$$expected" ] || { echo "$$mutant: $$runs of $$expected runs finished, see $$work/bench.log"; exit 1; }; \
	  killed=$$(grep -v ' BENCH PASS$$' $$work/bench/runs.txt | awk '{print $$1}' | tr '\n' ' '); \
	  if [ -n "$$killed" ]; then echo "$$mutant: killed by $$killed" | tee -a $(REVIEW_DIR)/bench_mutants/summary.txt; \
	  else echo "$$mutant: SURVIVED every run" | tee -a $(REVIEW_DIR)/bench_mutants/summary.txt; fi; \
	done
