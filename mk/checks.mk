# OWN CHECKS
# Structure checks that sign-off does not make. Each fails when it cannot run.
CHECK_DIR     := $(BUILD)/checks
CHECK_THREADS ?= 2

.PHONY: checks check-scan check-scan-partition check-scan-top check-control-x check-crossing-glitch \
    check-crossing-glitch-partition check-crossing-glitch-top check-crossing-glitch-fault

# From release 1.3 the constraints checks are also seen to fail on unclocked registers.
checks: check-scan check-control-x check-crossing-glitch $(if $(filter 1.3 1.4 g1200,$(PART)),check-unclocked-fault)

# SCAN SHIFT
# Placed netlists with their stitched chains, cells modelled from the kit's Liberty. The top
# runs with the partition's own netlist in each of its four instances.
check-scan: check-scan-partition check-scan-top

check-scan-partition: $(PARTITION_SCAN_NETLIST) $(PARTITION_LAYOUT)/scan_chains.rpt
	VERILATE="$(VERILATE)" python3 tests/scripts/scan_shift.py --top codebook_partition \
	  --netlist $(PARTITION_SCAN_NETLIST) --chains $(PARTITION_LAYOUT)/scan_chains.rpt \
	  --out $(CHECK_DIR)/scan/codebook_partition

check-scan-top: $(TOP_SCAN_NETLIST) $(TOP_LAYOUT)/scan_chains.rpt $(PARTITION_SCAN_NETLIST)
	VERILATE="$(VERILATE)" python3 tests/scripts/scan_shift.py --top embedding_cache \
	  --netlist $(TOP_SCAN_NETLIST) --chains $(TOP_LAYOUT)/scan_chains.rpt \
	  --block codebook_partition --block-netlist $(PARTITION_SCAN_NETLIST) \
	  --block-chains $(PARTITION_LAYOUT)/scan_chains.rpt --out $(CHECK_DIR)/scan/embedding_cache

# CONTROL OUTPUTS FROM AN ALL-X START
# Four-state RTL of both levels. CONTROL_X_RTL can name another copy of the sources.
CONTROL_X_SOURCE = $(if $(filter g1200,$(PART)),$(GRADE_RTL_DIR),$(if $(filter 1.4,$(PART)),$(REV3_RTL_DIR),$(ECO_RTL_DIR)))
CONTROL_X_RTL ?= $(if $(filter 1.2 1.3 1.4 g1200,$(PART)),$(sort $(wildcard $(CONTROL_X_SOURCE)/common/*.sv $(CONTROL_X_SOURCE)/partition/*.sv $(CONTROL_X_SOURCE)/top/*.sv)),$(BENCH_RTL))
CONTROL_X_DIR := $(CHECK_DIR)/control_x
CONTROL_X_PERIOD = $(if $(filter g1200,$(PART)),0.833,0.909)
CONTROL_X_ID  ?= $(if $(filter 1.4 g1200,$(PART)),32'h454D4303,$(if $(filter 1.2 1.3,$(PART)),32'h454D4302,32'h454D4301))

# The kit cells are built by the bench rules (mk/sim.mk), which make reads after this file, so
# the prerequisite names their path.
check-control-x: $(BUILD)/bench/kit_cells.v $(if $(filter 1.2 1.3,$(PART)),$(ECO_SOURCES)) $(if $(filter 1.4,$(PART)),$(BUILD)/rev3/sources.stamp) $(if $(filter g1200,$(PART)),$(GRADE_DIR)/sources.stamp)
	mkdir -p $(CONTROL_X_DIR)
	printf '%s\n' $(CONTROL_X_RTL) $(BENCH_CELLS) rtl/macros/fakeram_256x128.v rtl/macros/fakeram7_128x64.v \
	  tests/scripts/control_x_check.sv > $(CONTROL_X_DIR)/files.f
	@timeout 600 $(SIM) -f $(CONTROL_X_DIR)/files.f --top control_x_check -G "ID_VALUE=$(CONTROL_X_ID)" -G "CLK_PERIOD_NS=$(CONTROL_X_PERIOD)" --seed 1 --threads $(CHECK_THREADS) \
	  > $(CONTROL_X_DIR)/sim.log 2>&1; status=$$?; \
	  grep -v -e '^- ' -e '^$$' $(CONTROL_X_DIR)/sim.log | tail -n 6; \
	  [ $$status -eq 0 ] && grep -v -e '^- ' -e '^$$' $(CONTROL_X_DIR)/sim.log | tail -n 1 | grep -qx 'XCHECK PASS'

# QUALIFIED CROSSINGS FREE OF GLITCHES
# Final netlists of both levels, cells from the kit's Liberty. While the receiving domain's
# qualifier is inactive, no held bit may reach a data pin or clock-gate enable there. The
# qualifier is the RTL's capture condition: perform (request seen and not yet acknowledged) in clk,
# and the first cycle of the synchronized acknowledge in cfg_clk.
GLITCH_TOP_NETLIST       ?= $(TOP_LAYOUT)/6_final.v
GLITCH_PARTITION_NETLIST ?= $(PARTITION_LAYOUT)/6_final.v
GLITCH_BLOCK_LIB         ?= $(if $(filter 1.3 1.4,$(PART)),$(SPARE_BLOCK_LIB_embedding_cache),$(FLOW_BLOCK_LIB_embedding_cache))
GLITCH_DIR               := $(CHECK_DIR)/crossing_glitch
GLITCH_FAULT_NETLIST     := $(GLITCH_DIR)/fault/6_final.v
GLITCH_QUALIFIERS := --qualifier 'clk:u_config_registers.u_request_sync.q=1,u_config_registers.acknowledge=0' \
    --qualifier 'cfg_clk:u_config_port.u_acknowledge_sync.q=1,u_config_port.cfg_ack=0'
GLITCH_CHECK = python3 tests/scripts/crossing_glitch.py --constant scan_en=0 $(addprefix --liberty ,$(ECO_LIBERTY))
GLITCH_TOP_ARGS = --top embedding_cache --config signoff/$(TOP_CONFIG).toml $(GLITCH_QUALIFIERS) \
    --liberty $(ECO_PLATFORM_LIB)/fakeram_256x128.lib --liberty $(GLITCH_BLOCK_LIB)

check-crossing-glitch: check-crossing-glitch-partition check-crossing-glitch-top

check-crossing-glitch-partition: $(GLITCH_PARTITION_NETLIST)
	@$(GLITCH_CHECK) --liberty $(ECO_PLATFORM_LIB)/fakeram7_128x64.lib --netlist $(GLITCH_PARTITION_NETLIST) \
	  --top codebook_partition --config signoff/$(PARTITION_CONFIG).toml --out $(GLITCH_DIR)/codebook_partition

check-crossing-glitch-top: $(GLITCH_TOP_NETLIST) $(GLITCH_BLOCK_LIB)
	@$(GLITCH_CHECK) $(GLITCH_TOP_ARGS) --netlist $(GLITCH_TOP_NETLIST) --out $(GLITCH_DIR)/embedding_cache

# The bad copy takes a slot's valid bit straight from its held write data bit, past perform. The
# target passes only when the check fails on that path.
check-crossing-glitch-fault: $(GLITCH_TOP_NETLIST) $(GLITCH_BLOCK_LIB)
	python3 tests/scripts/crossing_glitch_fault.py --netlist $(GLITCH_TOP_NETLIST) \
	  --register u_config_registers.slot0_valid --held 'u_config_port.write_data[31]' --out $(GLITCH_FAULT_NETLIST)
	@$(GLITCH_CHECK) $(GLITCH_TOP_ARGS) --netlist $(GLITCH_FAULT_NETLIST) --out $(GLITCH_DIR)/fault \
	  > $(GLITCH_DIR)/fault/check.log 2>&1; status=$$?; \
	  grep -A5 '^PATH' $(GLITCH_DIR)/fault/check.log; grep '^GLITCH' $(GLITCH_DIR)/fault/check.log; \
	  [ $$status -eq 1 ] && [ "$$(grep -c '^GLITCH FAIL' $(GLITCH_DIR)/fault/check.log)" -eq 1 ] \
	  && grep -qF 'GLITCH FAIL: u_config_registers.slot0_valid.D sees u_config_port.write_data[31] with the qualifier inactive' \
	    $(GLITCH_DIR)/fault/check.log
