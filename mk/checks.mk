# OWN CHECKS
# Structure checks that sign-off does not make. Each fails when it cannot run.
CHECK_DIR     := $(BUILD)/checks
CHECK_THREADS ?= 2

.PHONY: checks check-scan check-scan-partition check-scan-top check-control-x

checks: check-scan check-control-x

# SCAN SHIFT
# Placed netlists with their stitched chains, cells modelled from the kit's Liberty. The top
# runs with the partition's own netlist in each of its four instances.
check-scan: check-scan-partition check-scan-top

check-scan-partition: $(BUILD)/codebook_partition/3_place.v
	VERILATE="$(VERILATE)" python3 tests/scripts/scan_shift.py --top codebook_partition \
	  --netlist $(BUILD)/codebook_partition/3_place.v --chains $(BUILD)/codebook_partition/scan_chains.rpt \
	  --out $(CHECK_DIR)/scan/codebook_partition

check-scan-top: $(TOP_SCAN_NETLIST) $(BUILD)/codebook_partition/3_place.v
	VERILATE="$(VERILATE)" python3 tests/scripts/scan_shift.py --top embedding_cache \
	  --netlist $(TOP_SCAN_NETLIST) --chains $(TOP_LAYOUT)/scan_chains.rpt \
	  --block codebook_partition --block-netlist $(BUILD)/codebook_partition/3_place.v \
	  --block-chains $(BUILD)/codebook_partition/scan_chains.rpt --out $(CHECK_DIR)/scan/embedding_cache

# CONTROL OUTPUTS FROM AN ALL-X START
# Four-state RTL of both levels. CONTROL_X_RTL can name another copy of the sources.
CONTROL_X_RTL ?= $(if $(filter 1.2,$(RELEASE)),$(sort $(wildcard $(ECO_RTL_DIR)/common/*.sv $(ECO_RTL_DIR)/partition/*.sv $(ECO_RTL_DIR)/top/*.sv)),$(BENCH_RTL))
CONTROL_X_DIR := $(CHECK_DIR)/control_x
CONTROL_X_ID  ?= $(if $(filter 1.2,$(RELEASE)),32'h454D4302,32'h454D4301)

# The kit cells are built by the bench rules (mk/sim.mk), which make reads after this file, so
# the prerequisite names their path.
check-control-x: $(BUILD)/bench/kit_cells.v $(if $(filter 1.2,$(RELEASE)),$(ECO_SOURCES))
	mkdir -p $(CONTROL_X_DIR)
	printf '%s\n' $(CONTROL_X_RTL) $(BENCH_CELLS) rtl/macros/fakeram_256x128.v rtl/macros/fakeram7_128x64.v \
	  tests/scripts/control_x_check.sv > $(CONTROL_X_DIR)/files.f
	@timeout 600 $(SIM) -f $(CONTROL_X_DIR)/files.f --top control_x_check -G "ID_VALUE=$(CONTROL_X_ID)" --seed 1 --threads $(CHECK_THREADS) \
	  > $(CONTROL_X_DIR)/sim.log 2>&1; status=$$?; \
	  grep -v -e '^- ' -e '^$$' $(CONTROL_X_DIR)/sim.log | tail -n 6; \
	  [ $$status -eq 0 ] && grep -v -e '^- ' -e '^$$' $(CONTROL_X_DIR)/sim.log | tail -n 1 | grep -qx 'XCHECK PASS'
