# TOOL COMMANDS
SIM        ?= poppy sim
VERILATE   ?= poppy verilate
SYNTH      ?= gatesyn
PNR        ?= laypnr
EQUIV      ?= eqcheck
STA        ?= laypnr
VIEWER     ?= openroad
# Flat timing and the hand-off read-back time as sign-off's timer does (tools/README.rst).
SIGNOFF_TIMER ?= sta

# Hooks that the layout scripts source after their own library (flow/scripts/lib.tcl)
PNR_HOOKS  ?= tools/pnr_hooks.tcl

# THREADS
TOOL_THREADS ?= 3

# SYNTHESIS
# A constraint that gatesyn can't run is only a warning (SDC-002), so the log is searched for it.
SYNTH_RUN    = SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH) tools/synth.tcl
SYNTH_FAULTS = SDC-002|ERROR:

# EQUIVALENCE
EQUIV_RUN    = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" python3 tools/equiv.py --threads $(TOOL_THREADS)

# MUTANT PROOFS
MUTANT_PROOF_RUN = SYNTH="$(SYNTH)" EQUIV="$(EQUIV)" python3 tools/mutant_proof.py --threads $(TOOL_THREADS)
