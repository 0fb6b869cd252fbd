# REVISION 2 AS AN ECO
# rtl/ and tb/ stay at release 1.1. The revision's RTL and bench are patches in eco/, applied to
# copies under build/eco/, and the ECO script takes the change into release 1.1's routed top.
ECO_DIR      := $(BUILD)/eco
ECO_RTL_DIR  := $(ECO_DIR)/rtl
ECO_TB_DIR   := $(ECO_DIR)/tb
ECO_SOURCES  := $(ECO_DIR)/sources.stamp

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

$(ECO_SOURCES): eco/rtl.patch $(wildcard eco/tb.patch) $(shell find rtl tb -type f)
	rm -rf $(ECO_RTL_DIR) $(ECO_TB_DIR)
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL_DIR)
	cp -r tb $(ECO_TB_DIR)
	patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch -s < eco/rtl.patch
	if [ -f eco/tb.patch ]; then patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch -s < eco/tb.patch; fi
	touch $@

# RESYNTHESIS
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/embedding_cache.v
ECO_RTL        = $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_embedding_cache))

$(ECO_NETLIST): $(ECO_SOURCES) $(SYNTH_SDC_embedding_cache) constraints/environment.sdc tools/synth.tcl $(SYNTH_VIEW_embedding_cache)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_RUN) embedding_cache $(@D) $(SYNTH_SDC_embedding_cache) "$(SYNTH_VIEW_embedding_cache)" -- $(ECO_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }
	if grep -E "$(SYNTH_FAULTS)" $(@D)/synth.log; then rm -f $@; exit 1; fi
	cat $(@D)/summary.rpt

# START DATABASE
# Release 1.1's routed top and sign-off's own extraction of it, one SPEF a corner.
ECO_START       := $(BUILD)/embedding_cache
ECO_START_RUN   := $(ECO_DIR)/start_signoff
ECO_START_SPEF  := $(ECO_START_RUN)/parasitics
ECO_PLATFORM_LIB = $(FLOW_PLATFORM)/lib/NLDM

$(ECO_START_SPEF)/SS.spef: $(ECO_START)/6_final.odb $(ECO_START)/6_final.gds
	signoff run signoff/embedding_cache.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(ECO_START_RUN) > $(ECO_DIR)/start_signoff.log 2>&1 \
	  || { tail -n 5 $(ECO_DIR)/start_signoff.log; exit 1; }
	test -f $@

# The start must be release 1.1's top as signed off: its DEF, netlist and chain report, and the
# partition's DEF, against the checksums of release 1.1's clean-checkout runs.
ECO_START_CHECK := $(ECO_DIR)/start.checked

$(ECO_START_CHECK): eco/start.sha256 $(ECO_START)/6_final.odb $(BUILD)/codebook_partition/6_final.odb
	@mkdir -p $(@D)
	cd $(BUILD) && sha256sum --quiet --strict -c $(CURDIR)/eco/start.sha256 \
	  || { echo "eco: the start database is not release 1.1's"; exit 1; }
	touch $@

# CONE PATCH
# Scan stitching rewires the partitions' scan inputs and the scan outputs, which the RTL ties.
ECO_PATCH := $(ECO_DIR)/patch.tcl
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE AO OA INVBUF,$(firstword $(wildcard $(ECO_PLATFORM_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*))) \
    $(ECO_PLATFORM_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(ECO_PATCH): $(ECO_NETLIST) $(ECO_START_CHECK) eco/cone_patch.py
	python3 eco/cone_patch.py --new $(ECO_NETLIST) --old $(ECO_START)/6_final.v --top embedding_cache \
	  $(addprefix --lef ,$(FLOW_CELL_LEF) $(FLOW_MACRO_LEF_embedding_cache) $(FLOW_BLOCK_LEF_embedding_cache)) \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --ignore 'macro:*:scan_in*' --ignore 'port:scan_out*' \
	  --out $@ --report $(ECO_DIR)/cones.rpt

# ECO LAYOUT
# eco_layout RESULTS ISOLATE: ISOLATE 1 gives start nets' new loads a buffer of their own ahead of
# repair ("The layout script" in the ECO note). Release 1.2 was built with it off.
ECO_RESULTS := $(ECO_DIR)/embedding_cache
ECO_THREADS ?= 8

define eco_layout
$(1)/6_final.odb: $$(ECO_PATCH) $$(ECO_START_SPEF)/SS.spef eco/eco.tcl $$(FLOW_COMMON) $$(PNR_HOOKS) \
    flow/embedding_cache/settings.tcl $$(FLOW_SDC_embedding_cache) constraints/environment.sdc
	@mkdir -p $(1)/logs
	FLOW_LEVEL=embedding_cache FLOW_RESULTS=$(1) FLOW_THREADS=$$(ECO_THREADS) FLOW_SDC=$$(FLOW_SDC_embedding_cache) \
	FLOW_TOOL_HOOKS="$$(PNR_HOOKS)" FLOW_BLOCK_LEF="$$(FLOW_BLOCK_LEF_embedding_cache)" FLOW_BLOCK_LIB="$$(FLOW_BLOCK_LIB_embedding_cache)" \
	SDC_SCAN_EN_FREE=1 ECO_ISOLATE_NEW_LOADS=$(2) ECO_START_DB=$$(ECO_START)/6_final.odb ECO_START_SPEF=$$(ECO_START_SPEF) \
	ECO_START_CHAINS=$$(ECO_START)/scan_chains.rpt ECO_PATCH=$$(ECO_PATCH) \
	$$(PNR) -threads $$(ECO_THREADS) -no_splash -exit eco/eco.tcl > $(1)/logs/eco.log 2>&1 \
	  || { grep -E '^eco|Error|ERROR' $(1)/logs/eco.log | tail -n 20; rm -f $$@; exit 1; }
	@grep -E '^eco' $(1)/logs/eco.log
	@$$(FLOW_PYTHON) flow/log_check.py $(1)/logs/eco.log || { rm -f $$@; exit 1; }
	@# The stamp names the ECO's inputs, the partition's views among them, as a stage's stamp does.
	$$(FLOW_PYTHON) flow/stamp.py $(1)/6_final.stamp eco/eco.tcl $$(FLOW_COMMON) $$(PNR_HOOKS) \
	    flow/embedding_cache/settings.tcl $$(FLOW_SDC_embedding_cache) constraints/environment.sdc $$(ECO_PATCH) \
	    $$(ECO_START)/6_final.def $$(FLOW_BLOCK_LEF_embedding_cache) $$(FLOW_BLOCK_LIB_embedding_cache)

$(1)/6_final.def $(1)/scan_chains.rpt: $(1)/6_final.odb ;

$(1)/6_final.gds: $(1)/6_final.odb flow/scripts/stream_gds.py $$(FLOW_BLOCK_GDS_embedding_cache)
	$$(KLAYOUT_PYTHON) flow/scripts/stream_gds.py --def $(1)/6_final.def \
	    --technology $$(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    $$(addprefix --lef ,$$(FLOW_CELL_LEF) $$(FLOW_MACRO_LEF_embedding_cache) $$(FLOW_BLOCK_LEF_embedding_cache)) \
	    $$(addprefix --gds ,$$(FLOW_CELL_GDS) $$(FLOW_BLOCK_GDS_embedding_cache)) \
	    --allow-empty 'fakeram.*' --out $$@ > $(1)/logs/gds.log 2>&1 \
	    || { tail -5 $(1)/logs/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(1)/logs/gds.log
endef

$(eval $(call eco_layout,$(ECO_RESULTS),0))

ECO_VIEWS := $(ECO_RESULTS)/views/embedding_cache.lef $(foreach corner,$(FLOW_VIEW_CORNERS),$(ECO_RESULTS)/views/embedding_cache_$(corner).lib)

$(ECO_VIEWS) &: $(ECO_RESULTS)/6_final.odb flow/scripts/views.tcl flow/scripts/lib.tcl
	@for corner in $(FLOW_VIEW_CORNERS); do \
	    FLOW_LEVEL=embedding_cache FLOW_RESULTS=$(ECO_RESULTS) FLOW_THREADS=$(or $(FLOW_THREADS),4) \
	    FLOW_SDC=$(FLOW_SDC_embedding_cache) SDC_TIMING_VIEW=1 SDC_SCAN_EN_FREE=1 \
	    FLOW_BLOCK_LEF="$(FLOW_BLOCK_LEF_embedding_cache)" FLOW_BLOCK_LIB="$(FLOW_BLOCK_LIB_embedding_cache)" \
	    FLOW_VIEW_STAGE=6_final FLOW_CORNER=$$corner \
	    $(PNR) -threads $(or $(FLOW_THREADS),4) -no_splash -exit flow/scripts/views.tcl \
	        > $(ECO_RESULTS)/logs/views_$$corner.log 2>&1 || { tail -20 $(ECO_RESULTS)/logs/views_$$corner.log; exit 1; }; \
	    $(FLOW_PYTHON) flow/log_check.py $(ECO_RESULTS)/logs/views_$$corner.log || exit 1; \
	done

.PHONY: eco eco-layout eco-views
eco-layout: $(ECO_RESULTS)/6_final.odb
eco: $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)

# TRIAL
# The same ECO with new loads on a branch of their own, beside the release's layout.
ECO_TRIAL_RESULTS := $(BUILD)/eco-trial/embedding_cache

$(eval $(call eco_layout,$(ECO_TRIAL_RESULTS),1))

.PHONY: eco-trial
eco-trial: $(ECO_TRIAL_RESULTS)/6_final.gds

# PICTURES
# The ECO's cells highlighted on the top, and a closer view of the box around them.
.PHONY: eco-picture
eco-picture: $(ECO_RESULTS)/6_final.odb
	mkdir -p doc/images
	FLOW_LEVEL=embedding_cache FLOW_RESULTS=$(ECO_RESULTS) FLOW_THREADS=$(or $(FLOW_THREADS),4) \
	FLOW_DEF=$(ECO_RESULTS)/6_final.def ECO_START_DEF=$(ECO_START)/6_final.def \
	FLOW_IMAGE=doc/images/eco.png FLOW_DETAIL_IMAGE=doc/images/eco_detail.png FLOW_RESOLUTION=0.25 \
	FLOW_BLOCK_LEF="$(FLOW_BLOCK_LEF_embedding_cache)" QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -gui -threads $(or $(FLOW_THREADS),4) -no_splash -exit eco/picture.tcl > $(ECO_RESULTS)/logs/picture.log 2>&1
	@grep '^picture' $(ECO_RESULTS)/logs/picture.log

# FROZEN EXCEPTIONS
# The configuration's except list is the ECO's own list of removed cells and new flops. make
# eco-except writes it, and the own check fails when the committed list differs.
ECO_EXCEPT_ARGS = --removed $(ECO_RESULTS)/eco_removed.txt --cones $(ECO_DIR)/cones.rpt --config signoff/embedding_cache_eco.toml

.PHONY: eco-except check-eco-except
eco-except: $(ECO_RESULTS)/6_final.odb
	python3 eco/frozen_except.py $(ECO_EXCEPT_ARGS)

check-eco-except: $(ECO_RESULTS)/6_final.odb
	python3 eco/frozen_except.py $(ECO_EXCEPT_ARGS) --check
