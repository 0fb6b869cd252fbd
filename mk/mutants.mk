# MUTANT PROOFS
# Survivors of the sign-off's mutant check, each rebuilt under $(MUTANT_DIR) from its patch in
# tests/mutants/. The lane mutants set the MUTANT parameter that their patch adds to pooling_lane.
# The equivalence checker compares each mutated module with the original at the module's own
# ports, where all four differ, and then at the partition's, with the SRAM macros as boxes
# compared at their pins. It leaves the three lane mutants undecided at the partition, so a
# reachability search on a miter of both copies (Yosys and ABC) stands in for them, with scan_en
# held at 0 as in function and every register starting at zero. The search compares a gated
# macro clock by the enable of its gate.
MUTANT_DIR            := $(BUILD)/mutant_proofs
MUTANT_LANES          := partition_12 partition_96
MUTANT_LANE_RTL       := rtl/partition/pooling_lane.sv rtl/partition/pooling_adder.sv rtl/partition/log_shifter.sv \
                         rtl/partition/leading_zero_counter.sv rtl/common/clock_gate.sv
MUTANT_PARTITION_RTL   = $(RTL_codebook_partition)
MUTANT_SEARCH_SECONDS ?= 1800
MUTANT_MITER           = python3 tests/scripts/mutant_miter.py --hold scan_en=0 --limit $(MUTANT_SEARCH_SECONDS)

.PHONY: mutant-proofs mutant-proofs-modules mutant-proofs-partition

mutant-proofs: mutant-proofs-modules mutant-proofs-partition

# MODULE PORTS
mutant-proofs-modules:
	for mutant in $(MUTANT_LANES) top_99; do \
	  $(MUTANT_PROOF_RUN) $$mutant --patch tests/mutants/$$mutant.patch --top pooling_lane --parameter MUTANT=1 \
	    --expect port --work $(MUTANT_DIR)/$${mutant}_lane $(MUTANT_LANE_RTL) || exit 1; \
	done
	$(MUTANT_PROOF_RUN) top_106 --patch tests/mutants/top_106.patch --top bank_arbiter --expect port \
	  --work $(MUTANT_DIR)/top_106_arbiter rtl/partition/bank_arbiter.sv

# PARTITION PORTS
# Mutants 12 and 96 are shown in two parts, because the search does not close on the whole
# partition within an hour. The mutated lane equals the original at its ports with done_empty
# compared only while done is high, and result_pack, the only reader of done_empty, is proved
# equal to a copy that reads it only together with done. Mutant 99 is searched on the partition.
# Mutant 106 only reads bank 8 in more cycles, so its search models each macro's read register
# on a word that both copies share. It goes through lane_mask, a copy whose lanes store zero in
# place of the crossbar's data except on an arrival that is not skipped: that copy's lane equals
# the original lane, and the mutant with it equals the original with it.
mutant-proofs-partition:
	$(MUTANT_PROOF_RUN) top_106 --patch tests/mutants/top_106.patch --top codebook_partition --expect macro-pins \
	  --work $(MUTANT_DIR)/top_106 $(MUTANT_PARTITION_RTL)
	$(MUTANT_PROOF_RUN) result_pack_done_empty --patch tests/mutants/result_pack_done_empty.patch --top result_pack \
	  --expect equivalent --work $(MUTANT_DIR)/result_pack_done_empty rtl/partition/result_pack.sv rtl/common/clock_gate.sv
	for mutant in $(MUTANT_LANES); do \
	  $(MUTANT_MITER) $$mutant --patch tests/mutants/$$mutant.patch --top pooling_lane --parameter MUTANT=1 \
	    --mask done_empty=done --work $(MUTANT_DIR)/miter_$${mutant}_lane $(MUTANT_LANE_RTL) || exit 1; \
	done
	$(MUTANT_MITER) top_99 --patch tests/mutants/top_99.patch --top codebook_partition \
	  --work $(MUTANT_DIR)/miter_top_99 $(MUTANT_PARTITION_RTL)
	$(MUTANT_MITER) lane_mask --patch tests/mutants/lane_mask.patch --top pooling_lane --parameter MASK_DATA=1 \
	  --work $(MUTANT_DIR)/miter_lane_mask $(MUTANT_LANE_RTL)
	$(MUTANT_MITER) top_106 --macro-reads --reference-patch tests/mutants/lane_mask.patch --patch tests/mutants/top_106.patch \
	  --top codebook_partition --work $(MUTANT_DIR)/miter_top_106 $(MUTANT_PARTITION_RTL)
