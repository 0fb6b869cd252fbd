# PHYSICAL FLOW
# Each stage reads the database of the one before and saves its own under build/<level>/.
# A stage is redone when the content of its inputs changes: its stamp holds their sha256.
# Runs repeat exactly only at a fixed thread count, so each level's layout stages keep the count
# that its signed-off run used; FLOW_THREADS on the command line overrides it for trials.
FLOW_THREADS_codebook_partition ?= 4
FLOW_THREADS_embedding_cache    ?= 8
flow_threads = $(or $(FLOW_THREADS),$(FLOW_THREADS_$(1)),4)
FLOW_PYTHON  ?= python3
FLOW_STAGES  := floorplan place cts route eco final

FLOW_NETLIST_codebook_partition ?= $(or $(SYNTH_NETLIST_codebook_partition),$(BUILD)/codebook_partition/synth/codebook_partition.v)
FLOW_NETLIST_embedding_cache    ?= $(or $(SYNTH_NETLIST_embedding_cache),$(BUILD)/embedding_cache/synth/embedding_cache.v)

FLOW_SDC_codebook_partition ?= constraints/func/codebook_partition.sdc
FLOW_SDC_embedding_cache    ?= constraints/func/embedding_cache.sdc

# A build of another grade gives each level a folder of its own scripts (FLOW_LEVEL_DIR_<level>,
# read by flow/scripts/lib.tcl in place of flow/<level>/), and the files that its stages read
# besides (FLOW_LEVEL_FILES_<level>). Both are empty for the 1.1 GHz part.
FLOW_LEVEL_DIR_codebook_partition ?=
FLOW_LEVEL_DIR_embedding_cache    ?=

FLOW_COMMON := flow/scripts/lib.tcl
FLOW_INPUTS_floorplan := flow/scripts/floorplan.tcl flow/scripts/tap_check.tcl flow/scripts/scan_swap.tcl
FLOW_INPUTS_place     := flow/scripts/place.tcl flow/scripts/scan_stitch.tcl
FLOW_INPUTS_cts       := flow/scripts/cts.tcl
FLOW_INPUTS_route     := flow/scripts/route.tcl
FLOW_INPUTS_eco       := flow/scripts/eco.tcl
FLOW_INPUTS_final     := flow/scripts/final.tcl

FLOW_DB_floorplan := 2_floorplan
FLOW_DB_place     := 3_place
FLOW_DB_cts       := 4_cts
FLOW_DB_route     := 5_route
FLOW_DB_eco       := 5_eco
FLOW_DB_final     := 6_final

FLOW_PREVIOUS_place := floorplan
FLOW_PREVIOUS_cts   := place
FLOW_PREVIOUS_route := cts
FLOW_PREVIOUS_eco   := route
FLOW_PREVIOUS_final := eco

# The top places the partition from its abstract and its slow timing view.
FLOW_BLOCK_LEF_embedding_cache := $(BUILD)/codebook_partition/views/codebook_partition.lef
FLOW_BLOCK_LIB_embedding_cache := $(BUILD)/codebook_partition/views/codebook_partition_SS.lib

.PHONY: flow-force
flow-force:

# flow_stage LEVEL STAGE
define flow_stage
$(BUILD)/$(1)/$(FLOW_DB_$(2)).stamp: flow-force $(FLOW_NETLIST_$(1)) $(FLOW_BLOCK_LEF_$(1)) $(FLOW_BLOCK_LIB_$(1)) $(if $(FLOW_PREVIOUS_$(2)),$(BUILD)/$(1)/$(FLOW_DB_$(FLOW_PREVIOUS_$(2))).stamp) $(FLOW_STAGE_INPUTS_$(1)_$(2))
	@$(FLOW_PYTHON) flow/stamp.py $$@ $(FLOW_COMMON) $(PNR_HOOKS) $(FLOW_INPUTS_$(2)) $$(sort $$(wildcard flow/$(1)/*.tcl $(FLOW_LEVEL_FILES_$(1)))) $(FLOW_STAGE_INPUTS_$(1)_$(2)) \
	    $(FLOW_SDC_$(1)) constraints/environment.sdc $(FLOW_NETLIST_$(1)) \
	    $(FLOW_BLOCK_LEF_$(1)) $(FLOW_BLOCK_LIB_$(1)) \
	    $(if $(FLOW_PREVIOUS_$(2)),$(BUILD)/$(1)/$(FLOW_DB_$(FLOW_PREVIOUS_$(2))).stamp)

$(BUILD)/$(1)/$(FLOW_DB_$(2)).odb: $(BUILD)/$(1)/$(FLOW_DB_$(2)).stamp | $(if $(FLOW_PREVIOUS_$(2)),$(BUILD)/$(1)/$(FLOW_DB_$(FLOW_PREVIOUS_$(2))).odb)
	@mkdir -p $(BUILD)/$(1)/logs
	@start=$$$$(date +%s); \
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_NETLIST=$(FLOW_NETLIST_$(1)) \
	FLOW_SDC=$(FLOW_SDC_$(1)) FLOW_THREADS=$(call flow_threads,$(1)) SDC_SCAN_EN_FREE=1 FLOW_TOOL_HOOKS="$(PNR_HOOKS)" \
	FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR_$(1)) $(FLOW_STAGE_ENV_$(1)_$(2)) \
	FLOW_BLOCK_LEF="$(FLOW_BLOCK_LEF_$(1))" FLOW_BLOCK_LIB="$(FLOW_BLOCK_LIB_$(1))" \
	$(PNR) -threads $(call flow_threads,$(1)) -no_splash -exit flow/scripts/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1; \
	status=$$$$?; \
	echo "stage $(2) of $(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" >> $(BUILD)/$(1)/logs/$(2).log; \
	grep -E '^(level|utilisation|worst slack|tns|taps|rows|scan|stage|eco|Error)' $(BUILD)/$(1)/logs/$(2).log; \
	test $$$$status -eq 0
	@$(FLOW_PYTHON) flow/log_check.py $(BUILD)/$(1)/logs/$(2).log

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(FLOW_DB_$(2)).odb
endef

# The placed, scan-stitched netlist goes to the equivalence check.
$(foreach level,$(LEVELS),$(eval $(BUILD)/$(level)/3_place.v: $(BUILD)/$(level)/3_place.odb ;))
EQUIV_NETLIST_codebook_partition = $(BUILD)/codebook_partition/3_place.v
EQUIV_NETLIST_embedding_cache = $(BUILD)/embedding_cache/3_place.v

$(foreach level,$(LEVELS),$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(level),$(stage)))))

# VIEWS
# Abstract and one timing view a corner of each level, each corner in a session of its own. The
# partition's are what the top is built and timed with; the top's are the block's hand-off views.
# The partition's come from its final database, or from the placed one for an early trial of the
# top (FLOW_VIEW_STAGE=3_place). The SDC leaves scan_en free, so the views carry the scan arcs.
FLOW_VIEW_STAGE ?= 6_final
FLOW_VIEW_STAGE_codebook_partition = $(FLOW_VIEW_STAGE)
FLOW_VIEW_STAGE_embedding_cache    = 6_final
FLOW_VIEW_CORNERS := SS TT FF
flow_views = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(FLOW_VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
FLOW_VIEWS := $(call flow_views,codebook_partition)
FLOW_VIEW_DEPS_embedding_cache := $(FLOW_VIEWS)

define flow_views_level
$(call flow_views,$(1)) &: $(BUILD)/$(1)/$(FLOW_VIEW_STAGE_$(1)).odb flow/scripts/views.tcl flow/scripts/lib.tcl $(FLOW_VIEW_DEPS_$(1))
	@mkdir -p $(BUILD)/$(1)/views $(BUILD)/$(1)/logs
	@for corner in $(FLOW_VIEW_CORNERS); do \
	    FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(or $(FLOW_THREADS),4) \
	    FLOW_SDC=$(FLOW_SDC_$(1)) SDC_TIMING_VIEW=1 SDC_SCAN_EN_FREE=1 FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR_$(1)) \
	    FLOW_BLOCK_LEF="$(FLOW_BLOCK_LEF_$(1))" FLOW_BLOCK_LIB="$(FLOW_BLOCK_LIB_$(1))" \
	    FLOW_VIEW_STAGE=$(FLOW_VIEW_STAGE_$(1)) FLOW_CORNER=$$$$corner \
	    $(PNR) -threads $(or $(FLOW_THREADS),4) -no_splash -exit flow/scripts/views.tcl \
	        > $(BUILD)/$(1)/logs/views_$$$$corner.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	    $(FLOW_PYTHON) flow/log_check.py $(BUILD)/$(1)/logs/views_$$$$corner.log || exit 1; \
	done
	@echo "views of $(1) from $(FLOW_VIEW_STAGE_$(1)): $$(notdir $(call flow_views,$(1)))"

.PHONY: views-$(1)
views-$(1): $(call flow_views,$(1)) $(BUILD)/$(1)/6_final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call flow_views_level,$(level))))

.PHONY: views
views: $(foreach level,$(LEVELS),views-$(level))

# GDS
# The final DEF is streamed with the platform's layer map, and every cell keeps its drawn layout
# as an instance. The fakeram macros have no layout and stay empty cells, black boxes to the decks.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_VT_TAGS  := R L SL
FLOW_CELL_LEF := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FLOW_CELL_GDS := $(foreach vt,$(FLOW_VT_TAGS),$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_MACRO_LEF_codebook_partition := $(FLOW_PLATFORM)/lef/fakeram7_128x64.lef
FLOW_MACRO_LEF_embedding_cache    := $(FLOW_PLATFORM)/lef/fakeram_256x128.lef
FLOW_BLOCK_GDS_embedding_cache    := $(BUILD)/codebook_partition/6_final.gds
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

define flow_gds
$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.odb flow/scripts/stream_gds.py $(FLOW_BLOCK_GDS_$(1))
	$(KLAYOUT_PYTHON) flow/scripts/stream_gds.py --def $(BUILD)/$(1)/6_final.def \
	    --technology $(FLOW_PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(FLOW_CELL_LEF) $(FLOW_MACRO_LEF_$(1)) $(FLOW_BLOCK_LEF_$(1))) \
	    $(addprefix --gds ,$(FLOW_CELL_GDS) $(FLOW_BLOCK_GDS_$(1))) \
	    --allow-empty 'fakeram.*' --out $$@ > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	    || { tail -5 $(BUILD)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/gds.log

.PHONY: gds-$(1)
gds-$(1): $(BUILD)/$(1)/6_final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call flow_gds,$(level))))

# PICTURES AND FLOORPLAN CHECK
# Microns a pixel, for pictures about 1,800 pixels wide
FLOW_RESOLUTION_codebook_partition := 0.1
FLOW_RESOLUTION_embedding_cache    := 0.25

define flow_level
.PHONY: picture-$(1) picture-place-$(1) check-floorplan-$(1)
picture-$(1): $(BUILD)/$(1)/6_final.odb
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(or $(FLOW_THREADS),4) FLOW_DEF=$(BUILD)/$(1)/6_final.def FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR_$(1)) \
	FLOW_IMAGE=$(BUILD)/$(1)/final.png FLOW_RESOLUTION=$(FLOW_RESOLUTION_$(1)) \
	FLOW_BLOCK_LEF="$(FLOW_BLOCK_LEF_$(1))" QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -threads $(or $(FLOW_THREADS),4) -no_splash -exit flow/scripts/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1
	@echo "picture: $(BUILD)/$(1)/final.png"

picture-place-$(1): $(BUILD)/$(1)/3_place.odb
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(BUILD)/$(1) FLOW_THREADS=$(or $(FLOW_THREADS),4) FLOW_DEF=$(BUILD)/$(1)/3_place.def FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR_$(1)) \
	FLOW_IMAGE=$(BUILD)/$(1)/place.png FLOW_RESOLUTION=$(FLOW_RESOLUTION_$(1)) \
	FLOW_BLOCK_LEF="$(FLOW_BLOCK_LEF_$(1))" QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -threads $(or $(FLOW_THREADS),4) -no_splash -exit flow/scripts/picture.tcl > $(BUILD)/$(1)/logs/picture_place.log 2>&1
	@echo "picture: $(BUILD)/$(1)/place.png"

check-floorplan-$(1): $(BUILD)/$(1)/3_place.odb
	$(FLOW_PYTHON) flow/check_floorplan.py --settings flow/$(1)/settings.tcl --def $(BUILD)/$(1)/3_place.def \
	    --floorplan-def $(BUILD)/$(1)/2_floorplan.def \
	    --limits signoff/$(1).toml \
	    --lef $$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	    $$(wildcard $$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	    $$(wildcard $$(FLOW_HOME)/platforms/asap7/lef/fakeram*_256x128.lef $$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef) \
	    $(FLOW_BLOCK_LEF_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call flow_level,$(level))))

# DROP ESTIMATE
# The top's static drop, fed at the bump points that sign-off takes, for judging a grid before a
# sign-off run (make ir-estimate FLOW_IR_STAGE=3_place). The OpenROAD build that sign-off uses
# runs it from the stage's DEF: the place-and-route tool's own solver spread a block's current
# over its pins and read 0.33% where sign-off read 2.69% on the same layout (run ec-10).
FLOW_IR_STAGE ?= 6_final
IR_TOOL       ?= openroad
.PHONY: ir-estimate
ir-estimate: $(BUILD)/embedding_cache/$(FLOW_IR_STAGE).odb
	python3 signoff/scripts/bump_sources.py --def $(BUILD)/embedding_cache/$(FLOW_IR_STAGE).def \
	    --vsrc $(BUILD)/embedding_cache/bumps
	FLOW_LEVEL=embedding_cache FLOW_RESULTS=$(BUILD)/embedding_cache FLOW_THREADS=$(or $(FLOW_THREADS),4) \
	FLOW_SDC=$(FLOW_SDC_embedding_cache) FLOW_BLOCK_LEF="$(FLOW_BLOCK_LEF_embedding_cache)" \
	FLOW_BLOCK_LIB="$(FLOW_BLOCK_LIB_embedding_cache)" FLOW_IR_STAGE=$(FLOW_IR_STAGE) \
	FLOW_IR_SOURCES=$(BUILD)/embedding_cache/bumps \
	$(IR_TOOL) -threads $(or $(FLOW_THREADS),4) -no_splash -exit flow/scripts/ir_estimate.tcl \
	    > $(BUILD)/embedding_cache/logs/ir_estimate.log 2>&1 \
	    || { tail -5 $(BUILD)/embedding_cache/logs/ir_estimate.log; exit 1; }
	@grep -E '^(ir estimate|Net|Percentage drop)' $(BUILD)/embedding_cache/logs/ir_estimate.log

# HOLD CENSUS AND TIMING CORRELATION
# The hold buffers that one repair step added, by endpoint class and by the slack their endpoint
# had before it, and the endpoint-by-endpoint correlation of a stage's timing under estimated and
# extracted wires (runs/hold-1.0.rst). Any build folder serves, such as a rebuild of a release:
#   make hold-census CENSUS_LEVEL=embedding_cache CENSUS_BEFORE=5_route CENSUS_AFTER=5_eco \
#        CENSUS_PARASITICS=build/embedding_cache/5_route.spef
#   make timing-correlation CENSUS_LEVEL=embedding_cache CORRELATION_STAGE=5_route
CENSUS_LEVEL      ?= embedding_cache
CENSUS_RESULTS    ?= $(BUILD)/$(CENSUS_LEVEL)
CENSUS_BEFORE     ?= 5_route
CENSUS_AFTER      ?= 5_eco
CENSUS_PARASITICS ?= $(CENSUS_RESULTS)/$(CENSUS_BEFORE).spef
CORRELATION_STAGE ?= 5_route
census_blocks = $(if $(FLOW_BLOCK_LEF_$(CENSUS_LEVEL)),--block-lef $(FLOW_BLOCK_LEF_$(CENSUS_LEVEL)) --block-lib $(FLOW_BLOCK_LIB_$(CENSUS_LEVEL)))

.PHONY: hold-census timing-correlation
hold-census:
	PNR="$(PNR)" $(FLOW_PYTHON) flow/hold_census.py --level $(CENSUS_LEVEL) --results $(CENSUS_RESULTS) \
	    --before $(CENSUS_BEFORE) --after $(CENSUS_AFTER) --parasitics $(CENSUS_PARASITICS) \
	    --sdc $(FLOW_SDC_$(CENSUS_LEVEL)) $(census_blocks) --threads $(call flow_threads,$(CENSUS_LEVEL))

timing-correlation:
	PNR="$(PNR)" $(FLOW_PYTHON) flow/timing_correlation.py --level $(CENSUS_LEVEL) --results $(CENSUS_RESULTS) \
	    --stage $(CORRELATION_STAGE) --sdc $(FLOW_SDC_$(CENSUS_LEVEL)) $(census_blocks) \
	    --threads $(call flow_threads,$(CENSUS_LEVEL)) placement global_route $(CENSUS_RESULTS)/$(CORRELATION_STAGE).spef
