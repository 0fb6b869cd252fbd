# SIGN-OFF
# Every level from synthesis to GDS, the sign-off command on each, then the project's own checks.
# Use make -k signoff to see every failure of one pass.
SIGNOFF_JOBS    ?= 8
SIGNOFF_OUT     ?= $(BUILD)/signoff
FLAT_MODES      := func shift
FLAT_CORNERS    := SS FF

.PHONY: signoff signoff-part signoff-codebook_partition signoff-embedding_cache flat-timing vt-share own-checks \
    release release-codebook_partition release-embedding_cache release-embedding_cache_eco \
    signoff-embedding_cache_eco signoff-codebook_partition_spare signoff-embedding_cache_spare \
    release-codebook_partition_spare release-embedding_cache_spare drc-sample \
    signoff-embedding_cache_meco release-embedding_cache_meco

# Release 1.5 signs off both parts: release 1.4's (signoff-1100) and the grade's (signoff-1200),
# side by side under make -j2.
# .WAIT keeps the order under make -j: flat timing and the own checks read both runs.
signoff-part: signoff-$(PARTITION_CONFIG) .WAIT signoff-$(TOP_CONFIG) .WAIT flat-timing .WAIT own-checks

ifeq ($(RELEASE)$(GRADE),1.5)
signoff: signoff-1100 signoff-1200
release: release-1100 release-1200
else
signoff: signoff-part
release: release-$(PARTITION_CONFIG) release-$(TOP_CONFIG)
endif

signoff-codebook_partition: gds-codebook_partition views-codebook_partition
	signoff run signoff/codebook_partition.toml -j $(SIGNOFF_JOBS)

signoff-embedding_cache: signoff-codebook_partition gds-embedding_cache
	signoff run signoff/embedding_cache.toml -j $(SIGNOFF_JOBS)

# The ECO's top, after the partition's run, which its levels check reads.
signoff-embedding_cache_eco: signoff-codebook_partition eco
	signoff run signoff/embedding_cache_eco.toml -j $(SIGNOFF_JOBS)

# Both levels with spares; the top after the partition's run, which its levels check reads.
signoff-codebook_partition_spare: spares-codebook_partition
	signoff run signoff/codebook_partition_spare.toml -j $(SIGNOFF_JOBS)

signoff-embedding_cache_spare: signoff-codebook_partition_spare spares-embedding_cache
	signoff run signoff/embedding_cache_spare.toml -j $(SIGNOFF_JOBS)

# RELEASE
# The release bars on the same layouts, each level in a folder of its own beside the sign-off
# runs: mutants count by the design's own bench alone, and nothing may stand open.
RELEASE_OUT := $(BUILD)/release

release-codebook_partition: gds-codebook_partition views-codebook_partition
	signoff run signoff/codebook_partition.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/codebook_partition

release-embedding_cache: release-codebook_partition gds-embedding_cache
	signoff run signoff/embedding_cache.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/embedding_cache

release-embedding_cache_eco: release-codebook_partition eco
	signoff run signoff/embedding_cache_eco.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/embedding_cache_eco

release-codebook_partition_spare: spares-codebook_partition
	signoff run signoff/codebook_partition_spare.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/codebook_partition_spare

release-embedding_cache_spare: release-codebook_partition_spare spares-embedding_cache
	signoff run signoff/embedding_cache_spare.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/embedding_cache_spare

# RULE-DECK SAMPLES
# Sign-off runs the rule deck on a sample of windows. Another seed draws others:
# make drc-sample DRC_LEVEL=embedding_cache DRC_SEED=3
DRC_LEVEL ?= embedding_cache
DRC_SEED  ?= 2

DRC_CONFIG = $(if $(filter embedding_cache,$(DRC_LEVEL)),$(TOP_CONFIG),$(PARTITION_CONFIG))
DRC_LAYOUT = $(if $(filter embedding_cache,$(DRC_LEVEL)),$(TOP_LAYOUT),$(PARTITION_LAYOUT))

drc-sample: $(DRC_LAYOUT)/6_final.gds
	signoff run signoff/$(DRC_CONFIG).toml --only drc --seed $(DRC_SEED) -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/drc/$(DRC_CONFIG).seed$(DRC_SEED)

# FLAT TIMING
# The top with each partition copy from the partition's own sign-off netlist and parasitics: slack,
# and insertion (600 ps) and skew (100 ps) of clk over every flop and macro clock pin of both levels.
# Each mode is timed with the top's constraints of the part: in func those that its layout was
# built with (FLOW_SDC_embedding_cache, 0.833 ns in the grade).
flat-timing:
	@mkdir -p $(BUILD)/flat
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  case $$mode in func) sdc=$(FLOW_SDC_embedding_cache);; *) sdc=constraints/$$mode/embedding_cache.sdc;; esac; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$$sdc FLAT_TOP=$(SIGNOFF_OUT)/$(TOP_CONFIG) \
	  FLAT_PARTITION=$(SIGNOFF_OUT)/$(PARTITION_CONFIG) FLAT_REPORT=$(BUILD)/flat/$$mode.$$corner \
	  $(SIGNOFF_TIMER) -threads $(or $(FLOW_THREADS),4) -no_splash -exit signoff/scripts/flat_timing.tcl \
	    > $(BUILD)/flat/$$mode.$$corner.log 2>&1 || status=1; \
	  grep -h '^flat \|Error\|error' $(BUILD)/flat/$$mode.$$corner.log | head -4; \
	done; done; \
	exit $$status

# OWN CHECKS
# What the sign-off command does not measure: the SLVT share, flat timing, scan shift and unknown
# control outputs after reset.
vt-share:
	python3 signoff/scripts/vt_share.py $(SIGNOFF_OUT)/$(PARTITION_CONFIG)/layout/final.v
	python3 signoff/scripts/vt_share.py $(SIGNOFF_OUT)/$(TOP_CONFIG)/layout/final.v

own-checks: vt-share checks $(if $(filter 1.2 1.3 1.4,$(PART)),check-eco-except) $(if $(filter 1.3 1.4,$(PART)),check-spares) \
    $(if $(filter 1.4,$(PART)),check-meco check-meco-fault) $(if $(filter g1200,$(PART)),check-grade-spares check-grade-pair)

# README PICTURES
# A picture of each routed level for the README and the documents, drawn from the final layouts.
.PHONY: readme-picture
readme-picture: picture-embedding_cache picture-codebook_partition
	mkdir -p doc/images
	cp $(BUILD)/embedding_cache/final.png doc/images/embedding_cache.png
	cp $(BUILD)/codebook_partition/final.png doc/images/codebook_partition.png
