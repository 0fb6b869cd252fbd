# SOURCES
# Behavioural macro models stay out, because synthesis takes the macros as cells of their Liberty views.
RTL_codebook_partition = $(sort $(wildcard rtl/partition/*.sv)) rtl/common/sram_128x64.sv rtl/common/clock_gate.sv
RTL_embedding_cache = $(sort $(wildcard rtl/top/*.sv)) rtl/common/sram_256x128.sv rtl/common/sync_2ff.sv \
                      rtl/common/reset_sync.sv rtl/common/clock_gate.sv rtl/partition/codebook_partition.sv

# The 1.2 GHz grade reads the same files from its patched copy (mk/grade.mk).
ifneq ($(GRADE_RTL_DIR),)
RTL_codebook_partition := $(patsubst rtl/%,$(GRADE_RTL_DIR)/%,$(RTL_codebook_partition))
RTL_embedding_cache := $(patsubst rtl/%,$(GRADE_RTL_DIR)/%,$(RTL_embedding_cache))
$(sort $(RTL_codebook_partition) $(RTL_embedding_cache)): | $(GRADE_DIR)/sources.stamp ;
endif

# NETLISTS
SYNTH_NETLIST_codebook_partition := $(BUILD)/codebook_partition/synth/codebook_partition.v
SYNTH_NETLIST_embedding_cache := $(BUILD)/embedding_cache/synth/embedding_cache.v
SYNTH_SDC_codebook_partition ?= constraints/func/codebook_partition.sdc
SYNTH_SDC_embedding_cache ?= constraints/func/embedding_cache.sdc

# The top is built against the partition's slow-corner timing view, which make writes first from
# the partition's layout, so that a clean build gives the netlist that was signed off. (Taken
# only where it existed, the view left a clean build's top netlist synthesized against a black
# box, and the next make synthesized it again.)
SYNTH_VIEW_embedding_cache ?= $(BUILD)/codebook_partition/views/codebook_partition_SS.lib

.PHONY: synth
synth: $(addprefix synth-,$(LEVELS))

define synth_level
.PHONY: synth-$(1) equiv-$(1)
synth-$(1): $$(SYNTH_NETLIST_$(1))

$$(SYNTH_NETLIST_$(1)): $$(RTL_$(1)) $$(SYNTH_SDC_$(1)) constraints/environment.sdc tools/synth.tcl $$(SYNTH_VIEW_$(1))
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$$(SYNTH_RUN) $(1) $$(@D) $$(SYNTH_SDC_$(1)) "$$(SYNTH_VIEW_$(1))" -- $$(RTL_$(1)) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 20 $$(@D)/synth.log; rm -f $$@; exit 1; }
	if grep -E "$$(SYNTH_FAULTS)" $$(@D)/synth.log; then rm -f $$@; exit 1; fi
	cat $$(@D)/summary.rpt

# EQUIVALENCE
# The flow passes its placed, scan-stitched netlist as EQUIV_NETLIST_$(1).
EQUIV_NETLIST_$(1) ?= $$(SYNTH_NETLIST_$(1))

equiv-$(1): $$(EQUIV_NETLIST_$(1))
	$$(EQUIV_RUN) $(1) --netlist $$(EQUIV_NETLIST_$(1)) --stages $$(dir $$(SYNTH_NETLIST_$(1)))stages \
	  --work $(BUILD)/$(1)/equiv $$(RTL_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))
