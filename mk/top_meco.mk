# REVISION 3 AS A METAL-ONLY ECO
# Revision 3 is a patch on revision 2: eco/rev3/ holds its RTL and bench patches, applied to
# copies of revision 2's sources under build/rev3/.
REV3_DIR     := $(BUILD)/rev3
REV3_RTL_DIR := $(REV3_DIR)/rtl
REV3_TB_DIR  := $(REV3_DIR)/tb
REV3_SOURCES := $(REV3_DIR)/sources.stamp

.PHONY: rev3-sources
rev3-sources: $(REV3_SOURCES)

$(REV3_SOURCES): $(ECO_SOURCES) eco/rev3/rtl.patch $(wildcard eco/rev3/tb.patch)
	rm -rf $(REV3_RTL_DIR) $(REV3_TB_DIR)
	mkdir -p $(REV3_DIR)
	cp -r $(ECO_RTL_DIR) $(REV3_RTL_DIR)
	cp -r $(ECO_TB_DIR) $(REV3_TB_DIR)
	patch -d $(REV3_DIR) -p1 --no-backup-if-mismatch -s < eco/rev3/rtl.patch
	if [ -f eco/rev3/tb.patch ]; then patch -d $(REV3_DIR) -p1 --no-backup-if-mismatch -s < eco/rev3/tb.patch; fi
	touch $@

# RESYNTHESIS
# Revision 3's netlist is the reference for equivalence. The layout is not built from it.
REV3_SYNTH_DIR := $(REV3_DIR)/synth
REV3_NETLIST   := $(REV3_SYNTH_DIR)/embedding_cache.v
REV3_RTL        = $(patsubst rtl/%,$(REV3_RTL_DIR)/%,$(RTL_embedding_cache))

$(REV3_NETLIST): $(REV3_SOURCES) $(SYNTH_SDC_embedding_cache) constraints/environment.sdc tools/synth.tcl $(SYNTH_VIEW_embedding_cache)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_RUN) embedding_cache $(@D) $(SYNTH_SDC_embedding_cache) "$(SYNTH_VIEW_embedding_cache)" -- $(REV3_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; rm -f $@; exit 1; }
	if grep -E "$(SYNTH_FAULTS)" $(@D)/synth.log; then rm -f $@; exit 1; fi
	cat $(@D)/summary.rpt

.PHONY: rev3-synth
rev3-synth: $(REV3_NETLIST)

# START
# Release 1.3's routed levels as signed off: DEF, netlist and chain report against the
# checksums of its clean-checkout run.
MECO_DIR     := $(BUILD)/meco
MECO_RESULTS := $(MECO_DIR)/embedding_cache
MECO_START   := $(SPARE_DIR)/embedding_cache
MECO_THREADS ?= 8

$(MECO_DIR)/start.checked: eco/rev3/start.sha256 $(addprefix $(MECO_START)/,6_final.def 6_final.v scan_chains.rpt) \
    $(addprefix $(SPARE_DIR)/codebook_partition/,6_final.def 6_final.v) $(SPARE_VIEW_DEPS_embedding_cache)
	@mkdir -p $(@D)
	cd $(BUILD) && sha256sum --quiet --strict -c $(CURDIR)/eco/rev3/start.sha256 \
	  || { echo "meco: the start is not release 1.3's"; exit 1; }
	touch $@

# METAL-ONLY ECO
$(MECO_RESULTS)/6_final.stamp: flow-force $(MECO_DIR)/start.checked
	@mkdir -p $(@D)
	@$(FLOW_PYTHON) flow/stamp.py $@ eco/rev3/meco.tcl eco/rev3/route.tcl eco/rev3/finish.tcl eco/rev3/def_splice.py \
	    eco/rev3/plan.tcl $(FLOW_COMMON) $(PNR_HOOKS) flow/embedding_cache/settings.tcl $(FLOW_SDC_embedding_cache) \
	    constraints/environment.sdc $(MECO_START)/6_final.def $(SPARE_BLOCK_LEF_embedding_cache) \
	    $(SPARE_BLOCK_LIB_embedding_cache) --value threads=$(MECO_THREADS)

# Pins in the start's database, the touched nets routed in a scratch session with every other
# wire held, their wiring spliced into the patched DEF, and the final database read from it.
MECO_ENV = FLOW_LEVEL=embedding_cache FLOW_RESULTS=$(MECO_RESULTS) FLOW_THREADS=$(MECO_THREADS) \
    FLOW_SDC=$(FLOW_SDC_embedding_cache) FLOW_TOOL_HOOKS="$(PNR_HOOKS)" FLOW_BLOCK_LEF="$(SPARE_BLOCK_LEF_embedding_cache)" \
    FLOW_BLOCK_LIB="$(SPARE_BLOCK_LIB_embedding_cache)" SDC_SCAN_EN_FREE=1 MECO_START_DB=$(MECO_START)/6_final.odb \
    MECO_PLAN=eco/rev3/plan.tcl

$(MECO_RESULTS)/6_final.odb: $(MECO_RESULTS)/6_final.stamp
	@mkdir -p $(MECO_RESULTS)/logs
	@start=$$(date +%s); \
	$(MECO_ENV) $(PNR) -threads $(MECO_THREADS) -no_splash -exit eco/rev3/meco.tcl > $(MECO_RESULTS)/logs/meco.log 2>&1 \
	&& $(MECO_ENV) $(PNR) -threads $(MECO_THREADS) -no_splash -exit eco/rev3/route.tcl > $(MECO_RESULTS)/logs/route.log 2>&1 \
	&& python3 eco/rev3/def_splice.py --patched $(MECO_RESULTS)/meco_pins.def --routed $(MECO_RESULTS)/meco_route.def \
	    --touched $(MECO_RESULTS)/meco_touched.txt --clock-net clknet_leaf_39_clk --branch rev3_clock_branch --start $(MECO_START)/6_final.def --out $(MECO_RESULTS)/6_final.def \
	    > $(MECO_RESULTS)/logs/splice.log 2>&1 \
	&& $(MECO_ENV) $(PNR) -threads $(MECO_THREADS) -no_splash -exit eco/rev3/finish.tcl > $(MECO_RESULTS)/logs/finish.log 2>&1; \
	status=$$?; \
	echo "stage meco: exit $$status after $$(( $$(date +%s) - start )) s" >> $(MECO_RESULTS)/logs/finish.log; \
	grep -hE '^(meco|splice|SPLICE|stage|Error)' $(MECO_RESULTS)/logs/{meco,route,splice,finish}.log 2>/dev/null; \
	test $$status -eq 0 || { rm -f $@; exit 1; }
	@for log in meco route finish; do $(FLOW_PYTHON) flow/log_check.py $(MECO_RESULTS)/logs/$$log.log || { rm -f $@; exit 1; }; done

$(MECO_RESULTS)/6_final.def: $(MECO_RESULTS)/6_final.odb ;
$(if $(filter $(MECO_RESULTS),$(HANDOFF_SOURCE_embedding_cache)),,$(MECO_RESULTS)/6_final.v: $(MECO_RESULTS)/6_final.odb ;)

$(MECO_RESULTS)/6_final.gds: $(MECO_RESULTS)/6_final.odb flow/scripts/stream_gds.py $(filter $(BUILD)/%,$(SPARE_GDS_embedding_cache))
	$(KLAYOUT_PYTHON) flow/scripts/stream_gds.py --def $(MECO_RESULTS)/6_final.def \
	    --technology $(FLOW_PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(SPARE_LEF_embedding_cache)) \
	    $(addprefix --gds ,$(SPARE_GDS_embedding_cache)) --allow-empty 'fakeram.*' --out $@ > $(MECO_RESULTS)/logs/gds.log 2>&1 \
	    || { tail -5 $(MECO_RESULTS)/logs/gds.log; rm -f $@; exit 1; }
	@tail -1 $(MECO_RESULTS)/logs/gds.log


# SCAN CHAINS
# Traced again from the netlist, since the stall flag joins a chain.
$(MECO_RESULTS)/scan_chains.rpt: $(MECO_RESULTS)/6_final.odb flow/scripts/scan_chain_report.py $(MECO_START)/scan_chains.rpt
	python3 flow/scripts/scan_chain_report.py --netlist $(MECO_RESULTS)/6_final.v --top embedding_cache \
	  --start $(MECO_START)/scan_chains.rpt --out $@

# TIMING VIEWS
# One session a corner, as for the other levels.
MECO_VIEWS := $(MECO_RESULTS)/views/embedding_cache.lef $(foreach corner,$(FLOW_VIEW_CORNERS),$(MECO_RESULTS)/views/embedding_cache_$(corner).lib)

$(MECO_VIEWS) &: $(MECO_RESULTS)/6_final.odb flow/scripts/views.tcl flow/scripts/lib.tcl
	@mkdir -p $(MECO_RESULTS)/views
	@for corner in $(FLOW_VIEW_CORNERS); do \
	    FLOW_LEVEL=embedding_cache FLOW_RESULTS=$(MECO_RESULTS) FLOW_THREADS=$(or $(FLOW_THREADS),4) \
	    FLOW_SDC=$(FLOW_SDC_embedding_cache) SDC_TIMING_VIEW=1 SDC_SCAN_EN_FREE=1 \
	    FLOW_BLOCK_LEF="$(SPARE_BLOCK_LEF_embedding_cache)" FLOW_BLOCK_LIB="$(SPARE_BLOCK_LIB_embedding_cache)" \
	    FLOW_VIEW_STAGE=6_final FLOW_CORNER=$$corner \
	    $(PNR) -threads $(or $(FLOW_THREADS),4) -no_splash -exit flow/scripts/views.tcl \
	        > $(MECO_RESULTS)/logs/views_$$corner.log 2>&1 || { tail -20 $(MECO_RESULTS)/logs/views_$$corner.log; exit 1; }; \
	    $(FLOW_PYTHON) flow/log_check.py $(MECO_RESULTS)/logs/views_$$corner.log || exit 1; \
	done

.PHONY: meco
meco: $(MECO_RESULTS)/6_final.gds $(MECO_RESULTS)/scan_chains.rpt $(MECO_VIEWS)

# OWN CHECKS
# The configuration's except list against the spare flops that the ECO clocks, and the GDS
# layers that differ from release 1.3's top: only metal and via masks may.
MECO_METAL_LAYERS := M1,M2,M3,M4,M5,M6,M7,M8,M9,V1,V2,V3,V4,V5,V6,V7,V8,V9
MECO_MASKS        := $(MECO_DIR)/masks.rpt
MASK_DIFF = $(KLAYOUT_PYTHON) flow/scripts/mask_diff.py --top embedding_cache --technology $(FLOW_PLATFORM)/KLayout/asap7.lyt \
    --metal $(MECO_METAL_LAYERS)

.PHONY: check-meco check-meco-fault meco-masks
check-meco: meco-masks
	python3 eco/rev3/meco_check.py --config signoff/embedding_cache_meco.toml --netlist $(MECO_RESULTS)/6_final.v

meco-masks: $(MECO_RESULTS)/6_final.gds $(MECO_START)/6_final.gds
	$(MASK_DIFF) --before $(MECO_START)/6_final.gds --after $(MECO_RESULTS)/6_final.gds --out $(MECO_MASKS)

# Both checks are seen to fail: a configuration that excepts spare_*, and a copy of the GDS with
# one cell instance moved by a placement site.
check-meco-fault: $(MECO_RESULTS)/6_final.gds
	@mkdir -p $(MECO_DIR)/fault
	sed 's/^except = .*/except = ["spare_*"]/' signoff/embedding_cache_meco.toml > $(MECO_DIR)/fault/meco.toml
	! python3 eco/rev3/meco_check.py --config $(MECO_DIR)/fault/meco.toml --netlist $(MECO_RESULTS)/6_final.v \
	  > $(MECO_DIR)/fault/except.log 2>&1
	grep -q "MECO FAIL: except names a pattern, spare_\*" $(MECO_DIR)/fault/except.log
	$(KLAYOUT_PYTHON) -c "import klayout.db as db; layout = db.Layout(); layout.read('$(MECO_RESULTS)/6_final.gds'); \
	  top = layout.cell('embedding_cache'); instance = next(i for i in top.each_inst() if '_ASAP7_75t_' in layout.cell(i.cell_index).name); \
	  instance.transform(db.Trans(54, 0)); layout.write('$(MECO_DIR)/fault/moved.gds')"
	! $(MASK_DIFF) --before $(MECO_RESULTS)/6_final.gds --after $(MECO_DIR)/fault/moved.gds --out $(MECO_DIR)/fault/masks.rpt \
	  > $(MECO_DIR)/fault/masks.log 2>&1
	cat $(MECO_DIR)/fault/masks.log
	grep -q "MASKS FAIL: base layers changed" $(MECO_DIR)/fault/masks.log

# PICTURE
# The used spares (red) and the changed nets (yellow) in the central column, for the run record.
.PHONY: meco-picture
meco-picture: $(MECO_RESULTS)/6_final.odb
	mkdir -p doc/images
	FLOW_LEVEL=embedding_cache FLOW_RESULTS=$(MECO_RESULTS) FLOW_THREADS=$(or $(FLOW_THREADS),4) \
	FLOW_DEF=$(MECO_RESULTS)/6_final.def FLOW_IMAGE=doc/images/meco.png FLOW_RESOLUTION=0.12 MECO_AREA="150 0 240 160" \
	MECO_PLAN=eco/rev3/plan.tcl MECO_TOUCHED=$(MECO_RESULTS)/meco_touched.txt FLOW_BLOCK_LEF="$(SPARE_BLOCK_LEF_embedding_cache)" \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -threads $(or $(FLOW_THREADS),4) -no_splash -exit eco/rev3/picture.tcl \
	  > $(MECO_RESULTS)/logs/picture.log 2>&1 || { tail -5 $(MECO_RESULTS)/logs/picture.log; exit 1; }
	@grep '^picture' $(MECO_RESULTS)/logs/picture.log

# SIGN-OFF
# The top after the metal-only ECO, after the partition's run, which its levels check reads. These
# rules stand here because revision 3's netlist is named in this file, which make reads after
# mk/signoff.mk.
signoff-embedding_cache_meco: signoff-codebook_partition_spare meco $(REV3_NETLIST)
	signoff run signoff/embedding_cache_meco.toml -j $(SIGNOFF_JOBS)

release-embedding_cache_meco: release-codebook_partition_spare meco $(REV3_NETLIST)
	signoff run signoff/embedding_cache_meco.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/embedding_cache_meco
