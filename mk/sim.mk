# TESTBENCH
# The runs and the file lists come from the design's JSON, so these targets run exactly what
# sign-off runs. These runs need a model of the kit cells that the RTL instantiates; it is
# built from the kit's Liberty into the build folder.
BENCH_DIR     := $(BUILD)/bench
BENCH_JSON    := $(if $(filter g1200,$(PART)),designs/embedding_cache_1200.json,designs/embedding_cache.json)
BENCH_THREADS ?= 2
BENCH_PERIOD  := +period_ns=$(if $(filter g1200,$(PART)),0.833,0.909)
BENCH_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
BENCH_JSON_GET = python3 -c 'import glob, json, sys; d = json.load(open("$(BENCH_JSON)")); print($(1))'

BENCH_RTL   = $(shell $(call BENCH_JSON_GET,"\n".join(f for p in d["files"] for f in sorted(glob.glob(p)))))
BENCH_FILES = $(shell $(call BENCH_JSON_GET,"\n".join(d["bench"]["files"])))
BENCH_TOP   = $(shell $(call BENCH_JSON_GET,d["bench"]["top"]))
BENCH_INC   = $(shell $(call BENCH_JSON_GET," ".join("-I" + i for i in d["bench"]["inc"])))
BENCH_CELLS := $(BENCH_DIR)/kit_cells.v
BENCH_LIST  := $(BENCH_DIR)/bench.f
BENCH_NAME  := $(BENCH_DIR)/design.txt
BENCH_ECO    = $(if $(findstring $(ECO_DIR)/,$(BENCH_FILES)),$(ECO_SOURCES)) $(if $(findstring $(REV3_DIR)/,$(BENCH_FILES)),$(REV3_SOURCES))

.PHONY: bench bench-build bench-sim bench-run bench-signoff bench-clean FORCE

# KIT CELLS
# Only integrated clock gates are modelled here: the Liberty must call the cell a
# latch_posedge_precontrol gate with pins CLK, ENA, SE and GCLK, or the build stops.
$(BENCH_CELLS): $(BENCH_ECO) $(BENCH_RTL) $(BENCH_NAME) mk/sim.mk
	@[ -n "$(strip $(BENCH_RTL))" ] || { echo "bench: no RTL matches the files of $(BENCH_JSON)"; exit 1; }
	mkdir -p $(@D)
	@cells="$$(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' $(BENCH_RTL) | sort -u)"; \
	: > $@.tmp; \
	for cell in $$cells; do \
	  awk -v cell="$$cell" ' \
	    $$0 ~ "cell \\(" cell "\\)" { inside = 1 } \
	    inside && /clock_gating_integrated_cell/ { kind = $$3 } \
	    inside && /^[ \t]*pin \(/ { gsub(/[()]/, " "); pins = pins " " $$2 } \
	    inside && /^  cell \(/ && $$0 !~ cell { inside = 0 } \
	    END { \
	      if (kind !~ /latch_posedge_precontrol/ || pins !~ / CLK/ || pins !~ / ENA/ || pins !~ / SE/ || pins !~ / GCLK/) { \
	        print "kit cell " cell " is not a modelled clock gate (" kind ":" pins ")" > "/dev/stderr"; exit 1 } \
	      print "module " cell " (input wire CLK, input wire ENA, input wire SE, output wire GCLK);"; \
	      print "  reg enabled;"; \
	      print "  always @(CLK or ENA or SE)"; \
	      print "    if (!CLK)"; \
	      print "      enabled <= ENA | SE;"; \
	      print "  assign GCLK = CLK & enabled;"; \
	      print "endmodule" }' $(BENCH_LIBERTY) >> $@.tmp || exit 1; \
	done
	mv $@.tmp $@

# The build folder is shared by both designs, so the lists are rebuilt whenever BENCH_JSON names
# another one. A design with sources under build/eco has them patched first (mk/eco.mk).
$(BENCH_NAME): FORCE
	@mkdir -p $(@D)
	@echo '$(BENCH_JSON)' | cmp -s - $@ || echo '$(BENCH_JSON)' > $@

$(BENCH_LIST): $(BENCH_CELLS) $(BENCH_JSON)
	printf '%s\n' $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_FILES) > $@

# VERILATOR BUILD AND RUNS
# Every run of the JSON's plusargs, one after another on at most BENCH_THREADS threads, with the
# period appended as sign-off does. A run passes only if its last line is BENCH PASS.
bench-build: $(BENCH_LIST)
	$(VERILATE) --binary --timing -j $(BENCH_THREADS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o bench \
	  --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT $(BENCH_INC) \
	  -f $(BENCH_LIST) > $(BENCH_DIR)/build.log 2>&1 || { grep -m 20 -E '%Error' $(BENCH_DIR)/build.log; exit 1; }

bench: bench-build
	@rm -f $(BENCH_DIR)/runs.txt; failed=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | tr -c 'A-Za-z0-9=,\n' '_'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/bench $$args $(BENCH_PERIOD) > $(BENCH_DIR)/run.$$name.log 2>&1; \
	  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) "BEGIN { print b - a }"); \
	  verdict=$$(grep -v '^- ' $(BENCH_DIR)/run.$$name.log | grep -v '^$$' | tail -n 1); \
	  printf '%-60s %6.1f s  %s\n' "$$args" "$$seconds" "$$verdict" | tee -a $(BENCH_DIR)/runs.txt; \
	  grep -h '^FIGURE' $(BENCH_DIR)/run.$$name.log; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < <($(call BENCH_JSON_GET,"\n".join(d["bench"]["plusargs"]))); \
	exit $$failed

# One run: make bench-run ARGS="+test=random +seed=3"
bench-run: bench-build
	$(BENCH_DIR)/obj/bench $(ARGS) $(BENCH_PERIOD) | tee $(BENCH_DIR)/run.log | tail -n 5
	@tail -n 1 $(BENCH_DIR)/run.log | grep -qx 'BENCH PASS'

# FOUR-STATE SIMULATOR
# Slower, so one run at a time: make bench-sim ARGS="+test=resets +seed=1" SIM_SEED=5
SIM_SEED ?= 1
SIM_FLAGS ?=
bench-sim: $(BENCH_LIST)
	$(SIM) -f $(BENCH_LIST) $(BENCH_INC) --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(BENCH_THREADS) $(SIM_FLAGS) \
	  $(ARGS) $(BENCH_PERIOD) > $(BENCH_DIR)/sim.log 2>&1; status=$$?; tail -n 5 $(BENCH_DIR)/sim.log; \
	  [ $$status -eq 0 ] && grep -v '^$$' $(BENCH_DIR)/sim.log | tail -n 1 | grep -qx 'BENCH PASS'

# SIGN-OFF CHECKS OF THE BENCH
bench-signoff:
	signoff run signoff/embedding_cache.toml --only design,bench -j $(BENCH_THREADS) --out $(BENCH_DIR)/signoff_top
	signoff run signoff/codebook_partition.toml --only design,bench -j $(BENCH_THREADS) --out $(BENCH_DIR)/signoff_partition

bench-clean:
	rm -rf $(BENCH_DIR)
