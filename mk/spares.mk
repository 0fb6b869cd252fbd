# SPARE CELLS
# Release 1.3 puts spare groups into the free sites of both routed levels of release 1.2, as a
# placement ECO: no start cell moves or changes, fillers are taken out and put back, and only
# the tie nets are routed. The partition with spares goes into the top with spares.
SPARE_DIR     := $(BUILD)/spare
SPARE_CONFIG  := flow/spares.toml
SPARE_THREADS ?= 8

SPARE_START_codebook_partition := $(BUILD)/codebook_partition
SPARE_START_embedding_cache    := $(BUILD)/eco/embedding_cache
SPARE_SUMS_codebook_partition  := codebook_partition/
SPARE_SUMS_embedding_cache     := eco/embedding_cache/
SPARE_LEF_codebook_partition   := $(FLOW_CELL_LEF) $(FLOW_MACRO_LEF_codebook_partition)
SPARE_LEF_embedding_cache      := $(FLOW_CELL_LEF) $(FLOW_MACRO_LEF_embedding_cache) $(SPARE_DIR)/codebook_partition/views/codebook_partition.lef
SPARE_GDS_codebook_partition   := $(FLOW_CELL_GDS)
SPARE_GDS_embedding_cache      := $(FLOW_CELL_GDS) $(SPARE_DIR)/codebook_partition/6_final.gds
SPARE_BLOCK_LEF_embedding_cache := $(SPARE_DIR)/codebook_partition/views/codebook_partition.lef
SPARE_BLOCK_LIB_embedding_cache := $(SPARE_DIR)/codebook_partition/views/codebook_partition_SS.lib
SPARE_VIEW_DEPS_embedding_cache := $(SPARE_DIR)/codebook_partition/views/codebook_partition.lef \
    $(foreach corner,$(FLOW_VIEW_CORNERS),$(SPARE_DIR)/codebook_partition/views/codebook_partition_$(corner).lib)

spare_views = $(SPARE_DIR)/$(1)/views/$(1).lef $(foreach corner,$(FLOW_VIEW_CORNERS),$(SPARE_DIR)/$(1)/views/$(1)_$(corner).lib)

# spare_level LEVEL
define spare_level
# The start must be release 1.2's level as signed off (flow/spares.sha256).
$(SPARE_DIR)/$(1)/start.checked: flow/spares.sha256 $(SPARE_START_$(1))/6_final.odb
	@mkdir -p $$(@D)
	cd $(BUILD) && grep -F ' $(SPARE_SUMS_$(1))' $(CURDIR)/flow/spares.sha256 | sha256sum --quiet --strict -c \
	  || { echo "spares: the start of $(1) is not release 1.2's"; exit 1; }
	touch $$@

$(SPARE_DIR)/$(1)/plan.tcl: $(SPARE_DIR)/$(1)/start.checked $(SPARE_CONFIG) flow/scripts/spare_plan.py $(SPARE_VIEW_DEPS_$(1))
	python3 flow/scripts/spare_plan.py --def $(SPARE_START_$(1))/6_final.def $$(addprefix --lef ,$(SPARE_LEF_$(1))) \
	  --config $(SPARE_CONFIG) --level $(1) --tcl $$@ --report $(SPARE_DIR)/$(1)/plan.rpt

$(SPARE_DIR)/$(1)/6_final.stamp: flow-force $(SPARE_DIR)/$(1)/plan.tcl
	@$(FLOW_PYTHON) flow/stamp.py $$@ flow/scripts/spares.tcl $(FLOW_COMMON) $(PNR_HOOKS) $$(wildcard flow/$(1)/*.tcl) \
	    $(FLOW_SDC_$(1)) constraints/environment.sdc $(SPARE_DIR)/$(1)/plan.tcl $(SPARE_START_$(1))/6_final.def \
	    $(SPARE_BLOCK_LEF_$(1)) $(SPARE_BLOCK_LIB_$(1)) --value threads=$(SPARE_THREADS)

$(SPARE_DIR)/$(1)/6_final.odb: $(SPARE_DIR)/$(1)/6_final.stamp
	@mkdir -p $(SPARE_DIR)/$(1)/logs
	@start=$$$$(date +%s); \
	FLOW_LEVEL=$(1) FLOW_RESULTS=$(SPARE_DIR)/$(1) FLOW_THREADS=$(SPARE_THREADS) FLOW_SDC=$(FLOW_SDC_$(1)) \
	FLOW_TOOL_HOOKS="$(PNR_HOOKS)" FLOW_BLOCK_LEF="$(SPARE_BLOCK_LEF_$(1))" FLOW_BLOCK_LIB="$(SPARE_BLOCK_LIB_$(1))" \
	SDC_SCAN_EN_FREE=1 SPARE_START_DB=$(SPARE_START_$(1))/6_final.odb SPARE_PLAN=$(SPARE_DIR)/$(1)/plan.tcl \
	$(PNR) -threads $(SPARE_THREADS) -no_splash -exit flow/scripts/spares.tcl > $(SPARE_DIR)/$(1)/logs/spares.log 2>&1; \
	status=$$$$?; \
	echo "stage spares of $(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s" >> $(SPARE_DIR)/$(1)/logs/spares.log; \
	grep -E '^(spares|stage|Error)' $(SPARE_DIR)/$(1)/logs/spares.log; \
	test $$$$status -eq 0 || { rm -f $$@; exit 1; }
	@$(FLOW_PYTHON) flow/log_check.py $(SPARE_DIR)/$(1)/logs/spares.log || { rm -f $$@; exit 1; }

$(SPARE_DIR)/$(1)/6_final.def: $(SPARE_DIR)/$(1)/6_final.odb ;
$(if $(filter $(SPARE_DIR)/$(1),$(HANDOFF_SOURCE_$(1))),,$(SPARE_DIR)/$(1)/6_final.v: $(SPARE_DIR)/$(1)/6_final.odb ;)

# The scan chains are those of the start: no spare is on a chain.
$(SPARE_DIR)/$(1)/scan_chains.rpt: $(SPARE_DIR)/$(1)/6_final.odb
	cp $(SPARE_START_$(1))/scan_chains.rpt $$@

$(SPARE_DIR)/$(1)/6_final.gds: $(SPARE_DIR)/$(1)/6_final.odb flow/scripts/stream_gds.py $(filter $(BUILD)/%,$(SPARE_GDS_$(1)))
	$(KLAYOUT_PYTHON) flow/scripts/stream_gds.py --def $(SPARE_DIR)/$(1)/6_final.def \
	    --technology $(FLOW_PLATFORM)/KLayout/asap7.lyt $$(addprefix --lef ,$(SPARE_LEF_$(1))) \
	    $$(addprefix --gds ,$(SPARE_GDS_$(1))) --allow-empty 'fakeram.*' --out $$@ > $(SPARE_DIR)/$(1)/logs/gds.log 2>&1 \
	    || { tail -5 $(SPARE_DIR)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	@tail -1 $(SPARE_DIR)/$(1)/logs/gds.log

# Timing views, one session a corner.
$(call spare_views,$(1)) &: $(SPARE_DIR)/$(1)/6_final.odb flow/scripts/views.tcl flow/scripts/lib.tcl
	@mkdir -p $(SPARE_DIR)/$(1)/views
	@for corner in $(FLOW_VIEW_CORNERS); do \
	    FLOW_LEVEL=$(1) FLOW_RESULTS=$(SPARE_DIR)/$(1) FLOW_THREADS=$(or $(FLOW_THREADS),4) \
	    FLOW_SDC=$(FLOW_SDC_$(1)) SDC_TIMING_VIEW=1 SDC_SCAN_EN_FREE=1 \
	    FLOW_BLOCK_LEF="$(SPARE_BLOCK_LEF_$(1))" FLOW_BLOCK_LIB="$(SPARE_BLOCK_LIB_$(1))" \
	    FLOW_VIEW_STAGE=6_final FLOW_CORNER=$$$$corner \
	    $(PNR) -threads $(or $(FLOW_THREADS),4) -no_splash -exit flow/scripts/views.tcl \
	        > $(SPARE_DIR)/$(1)/logs/views_$$$$corner.log 2>&1 || { tail -20 $(SPARE_DIR)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	    $(FLOW_PYTHON) flow/log_check.py $(SPARE_DIR)/$(1)/logs/views_$$$$corner.log || exit 1; \
	done

.PHONY: spares-$(1)
spares-$(1): $(SPARE_DIR)/$(1)/6_final.gds $(call spare_views,$(1)) $(SPARE_DIR)/$(1)/scan_chains.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call spare_level,$(level))))

.PHONY: spares
spares: $(foreach level,$(LEVELS),spares-$(level))

# SPARE COUNT
# Own check on both final layouts: every group whole, by master and region, named spare_*, on
# tie nets alone, outputs open, on no scan chain.
# At release 1.4 the top's count is taken on the metal-only ECO, whose used cells must be wired.
SPARE_COUNT_embedding_cache = $(if $(filter 1.4,$(PART)),$(TOP_LAYOUT),$(SPARE_DIR)/embedding_cache)
SPARE_COUNT_codebook_partition = $(SPARE_DIR)/codebook_partition
SPARE_USED_embedding_cache = $(if $(filter 1.4,$(PART)),:eco/rev3/plan.tcl)

.PHONY: check-spares
check-spares: spares $(if $(filter 1.4,$(PART)),meco)
	python3 flow/scripts/spare_count.py --config $(SPARE_CONFIG) $(addprefix --lef ,$(sort $(SPARE_LEF_codebook_partition) $(SPARE_LEF_embedding_cache))) \
	  $(foreach level,$(LEVELS),--level $(level):$(SPARE_DIR)/$(level)/plan.tcl:$(SPARE_COUNT_$(level))/6_final.v:$(SPARE_COUNT_$(level))/6_final.def:$(SPARE_COUNT_$(level))/scan_chains.rpt$(SPARE_USED_$(level)))

# The count is seen to fail on a copy of the partition's netlist whose first spare input is moved
# from its tie net onto the clock. The target passes only when the count names that pin.
.PHONY: check-spares-fault
check-spares-fault: spares
	@mkdir -p $(SPARE_DIR)/fault
	sed '0,/\.\([A-Z0-9]*\)(spare_0_low[01])/s//.\1(clk)/' $(SPARE_DIR)/codebook_partition/6_final.v > $(SPARE_DIR)/fault/6_final.v
	! cmp -s $(SPARE_DIR)/codebook_partition/6_final.v $(SPARE_DIR)/fault/6_final.v
	python3 flow/scripts/spare_count.py --config $(SPARE_CONFIG) $(addprefix --lef ,$(SPARE_LEF_codebook_partition)) \
	  --level codebook_partition:$(SPARE_DIR)/codebook_partition/plan.tcl:$(SPARE_DIR)/fault/6_final.v:$(SPARE_DIR)/codebook_partition/6_final.def:$(SPARE_DIR)/codebook_partition/scan_chains.rpt \
	  > $(SPARE_DIR)/fault/count.log 2>&1; status=$$?; grep '^FAIL' $(SPARE_DIR)/fault/count.log; \
	  [ $$status -eq 1 ] && grep -q "^FAIL codebook_partition: spare_0_.* is on 'clk'" $(SPARE_DIR)/fault/count.log

# PICTURES
# Each level with its spare cells highlighted.
SPARE_RESOLUTION_codebook_partition := 0.1
SPARE_RESOLUTION_embedding_cache    := 0.25

.PHONY: spare-pictures
spare-pictures: $(foreach level,$(LEVELS),$(SPARE_DIR)/$(level)/6_final.odb)
	mkdir -p doc/images
	@for level in $(LEVELS); do \
	  FLOW_LEVEL=$$level FLOW_RESULTS=$(SPARE_DIR)/$$level FLOW_THREADS=$(or $(FLOW_THREADS),4) \
	  FLOW_DEF=$(SPARE_DIR)/$$level/6_final.def FLOW_IMAGE=doc/images/spares_$$level.png \
	  FLOW_RESOLUTION=$$(if [ $$level = embedding_cache ]; then echo $(SPARE_RESOLUTION_embedding_cache); else echo $(SPARE_RESOLUTION_codebook_partition); fi) \
	  FLOW_BLOCK_LEF="$(SPARE_BLOCK_LEF_embedding_cache)" QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -gui -threads $(or $(FLOW_THREADS),4) -no_splash -exit flow/scripts/spare_picture.tcl \
	    > $(SPARE_DIR)/$$level/logs/picture.log 2>&1 || { tail -5 $(SPARE_DIR)/$$level/logs/picture.log; exit 1; }; \
	  grep '^picture' $(SPARE_DIR)/$$level/logs/picture.log; \
	done
