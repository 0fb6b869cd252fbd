# UNCLOCKED REGISTERS
# The constraints checks of the flow and of the hand-off read-back allow unclocked clock pins on
# idle spare flops alone. Both are run on four copies of the top with spares: unchanged, with an
# ordinary register's clock pin moved onto a tie net, with an idle spare flop's D moved onto a
# data net while its clock stays tied, and with that spare's clock pin moved onto the data net.
# The old allowance, which took every spare_*/CLK, passed the last copy. The targets pass only
# when the unchanged copy passes and each other copy fails on the pin that it names.
UNCLOCKED_DIR      := $(CHECK_DIR)/unclocked
UNCLOCKED_REGISTER := u_pool_gather.write_ptr[0]$$_DFF_P_
UNCLOCKED_SPARE    ?= $(if $(filter 1.4,$(PART)),spare_26_flop1,spare_26_flop0)
UNCLOCKED_TIE      ?= spare_26_low1
# D of the register above, which sits 1.35 um from spare_26_flop0 (release 1.4 uses that flop, so the
# fault takes spare_26_flop1 of the same group)
UNCLOCKED_DATA     ?= $(if $(filter g1200,$(PART)),@$(UNCLOCKED_REGISTER)/D,_16933_)
UNCLOCKED_MODE     := func
UNCLOCKED_CORNER   := SS
UNCLOCKED_CASES    := clean register spare spare-clock

UNCLOCKED_MOVE_register    = $(UNCLOCKED_REGISTER) CLK $(UNCLOCKED_TIE)
UNCLOCKED_MOVE_spare       = $(UNCLOCKED_SPARE) D $(UNCLOCKED_DATA)
UNCLOCKED_MOVE_spare-clock = $(UNCLOCKED_SPARE) CLK $(UNCLOCKED_DATA)
UNCLOCKED_FAIL_register    = not allowed: $(UNCLOCKED_REGISTER)/CLK
UNCLOCKED_FAIL_spare       = $(UNCLOCKED_SPARE)/CLK is unclocked, and $(UNCLOCKED_SPARE) is in use
UNCLOCKED_FAIL_spare-clock = $(UNCLOCKED_FAIL_spare)

# The sign-off run of the top, and the partition's views that the top was built with
UNCLOCKED_RUN      := $(SIGNOFF_OUT)/$(TOP_CONFIG)
UNCLOCKED_BLOCK_LEF = $(if $(filter g1200,$(PART)),$(FLOW_BLOCK_LEF_$(TOP)),$(SPARE_BLOCK_LEF_$(TOP)))
UNCLOCKED_BLOCK_LIB = $(if $(filter g1200,$(PART)),$(FLOW_BLOCK_LIB_$(TOP)),$(SPARE_BLOCK_LIB_$(TOP)))
UNCLOCKED_SDC_FILE  = $(if $(filter func,$(UNCLOCKED_MODE)),$(FLOW_SDC_$(TOP)),constraints/$(UNCLOCKED_MODE)/$(TOP).sdc)

.PHONY: check-unclocked-fault check-unclocked-fault-flow check-unclocked-fault-handoff
check-unclocked-fault: check-unclocked-fault-flow check-unclocked-fault-handoff

# unclocked_verdict CASE LOG PREFIX STATUS
unclocked_verdict = $(if $(filter clean,$(1)),\
    { [ $(4) -eq 0 ] && grep -qE '^$(3): [0-9]+ idle spare flops with tied clocks are unclocked$$' $(2) \
      && $(FLOW_PYTHON) flow/log_check.py $(2) && echo "$(3) clean: passed"; } \
      || { echo "$(3) clean: failed (exit $(4))"; status=1; },\
    { grep -E '^(fault|$(3)): ' $(2) | grep -v '^$(3): [0-9]'; [ $(4) -ne 0 ] && grep -qxF '$(3): $(UNCLOCKED_FAIL_$(1))' $(2) \
      && echo "$(3) $(1): failed as expected"; } \
      || { echo '$(3) $(1): no line "$(3): $(UNCLOCKED_FAIL_$(1))", exit' $(4); status=1; })

# FLOW
# Each copy is made and checked in one session, which also writes its netlist for the read-back.
unclocked_flow = rm -f $(UNCLOCKED_DIR)/$(1)/6_final.v $(UNCLOCKED_DIR)/$(1)/flow.log; mkdir -p $(UNCLOCKED_DIR)/$(1); \
    FLOW_LEVEL=$(TOP) FLOW_RESULTS=$(UNCLOCKED_DIR)/$(1) FLOW_THREADS=$(CHECK_THREADS) FLOW_SDC=$(FLOW_SDC_$(TOP)) \
    SDC_SCAN_EN_FREE=1 FLOW_TOOL_HOOKS="$(PNR_HOOKS)" FLOW_BLOCK_LEF="$(UNCLOCKED_BLOCK_LEF)" FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR_$(TOP)) \
    FLOW_BLOCK_LIB="$(UNCLOCKED_BLOCK_LIB)" FAULT_START=$(TOP_LAYOUT)/6_final.odb FAULT_MOVE='$(UNCLOCKED_MOVE_$(1))' \
    $(PNR) -threads $(CHECK_THREADS) -no_splash -exit flow/scripts/unclocked_fault.tcl > $(UNCLOCKED_DIR)/$(1)/flow.log 2>&1; \
    code=$$?; $(call unclocked_verdict,$(1),$(UNCLOCKED_DIR)/$(1)/flow.log,constraints,$$code);

check-unclocked-fault-flow: $(TOP_LAYOUT)/6_final.odb flow/scripts/unclocked_fault.tcl flow/scripts/lib.tcl
	@status=0; $(foreach case,$(UNCLOCKED_CASES),$(call unclocked_flow,$(case))) \
	  cmp -s $(UNCLOCKED_DIR)/clean/6_final.v $(TOP_LAYOUT)/6_final.v \
	    || { echo "constraints: the unchanged copy's netlist differs from $(TOP_LAYOUT)/6_final.v"; status=1; }; \
	  exit $$status

# HAND-OFF READ-BACK
# Each copy is a hand-off set of the top at one mode and corner: the copy's netlist with sign-off's
# parasitics, the constraints written from them as the hand-off's are, and the partition's view.
UNCLOCKED_SDC := $(UNCLOCKED_DIR)/handoff/$(TOP)_$(UNCLOCKED_MODE)_$(UNCLOCKED_CORNER).sdc

$(UNCLOCKED_SDC): $(TOP_LAYOUT)/6_final.odb $(UNCLOCKED_RUN)/parasitics/$(UNCLOCKED_CORNER).spef \
    $(UNCLOCKED_RUN)/timing/$(UNCLOCKED_MODE)/$(UNCLOCKED_CORNER)/effective.sdc $(UNCLOCKED_SDC_FILE) \
    constraints/environment.sdc flow/scripts/handoff_sdc.tcl flow/scripts/lib.tcl
	@mkdir -p $(@D)
	@FLOW_LEVEL=$(TOP) FLOW_RESULTS=$(TOP_LAYOUT) FLOW_THREADS=$(CHECK_THREADS) \
	FLOW_SDC=$(UNCLOCKED_SDC_FILE) FLOW_BLOCK_LEF="$(UNCLOCKED_BLOCK_LEF)" FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR_$(TOP)) \
	FLOW_BLOCK_LIB="$(UNCLOCKED_BLOCK_LIB)" HANDOFF_CORNER=$(UNCLOCKED_CORNER) \
	HANDOFF_SPEF=$(UNCLOCKED_RUN)/parasitics/$(UNCLOCKED_CORNER).spef HANDOFF_OUTPUT=$@ \
	HANDOFF_SIGNOFF_SDC=$(UNCLOCKED_RUN)/timing/$(UNCLOCKED_MODE)/$(UNCLOCKED_CORNER)/effective.sdc \
	$(PNR) -threads $(CHECK_THREADS) -no_splash -exit flow/scripts/handoff_sdc.tcl > $(@D)/sdc.log 2>&1 \
	    || { tail -5 $(@D)/sdc.log; rm -f $@; exit 1; }
	@$(FLOW_PYTHON) flow/log_check.py $(@D)/sdc.log || { rm -f $@; exit 1; }

unclocked_set = $(UNCLOCKED_DIR)/$(1)/handoff
unclocked_handoff = rm -rf $(call unclocked_set,$(1)); \
    mkdir -p $(call unclocked_set,$(1))/$(TOP) $(call unclocked_set,$(1))/$(PARTITION); \
    ln -s $(abspath $(UNCLOCKED_DIR)/$(1)/6_final.v) $(call unclocked_set,$(1))/$(TOP)/$(TOP).v; \
    ln -s $(abspath $(UNCLOCKED_RUN)/parasitics/$(UNCLOCKED_CORNER).spef) $(call unclocked_set,$(1))/$(TOP)/$(TOP).spef; \
    ln -s $(abspath $(UNCLOCKED_SDC)) $(call unclocked_set,$(1))/$(TOP)/$(notdir $(UNCLOCKED_SDC)); \
    ln -s $(abspath $(UNCLOCKED_BLOCK_LIB)) $(call unclocked_set,$(1))/$(PARTITION)/$(PARTITION)_$(UNCLOCKED_CORNER).lib; \
    HANDOFF_LEVEL=$(TOP) HANDOFF_MODE=$(UNCLOCKED_MODE) HANDOFF_CORNER=$(UNCLOCKED_CORNER) \
    HANDOFF_DIR=$(call unclocked_set,$(1)) HANDOFF_BLOCKS=$(PARTITION) HANDOFF_REPORT=$(call unclocked_set,$(1))/result \
    $(SIGNOFF_TIMER) -threads $(CHECK_THREADS) -no_splash -exit signoff/scripts/handoff_timing.tcl \
        > $(UNCLOCKED_DIR)/$(1)/handoff.log 2>&1; \
    code=$$?; $(call unclocked_verdict,$(1),$(UNCLOCKED_DIR)/$(1)/handoff.log,handoff,$$code);

# The copies' netlists come from the flow's target.
check-unclocked-fault-handoff: check-unclocked-fault-flow $(UNCLOCKED_SDC) signoff/scripts/handoff_timing.tcl
	@status=0; $(foreach case,$(UNCLOCKED_CASES),$(call unclocked_handoff,$(case))) exit $$status
