#!/bin/bash
set -u
work=build/review/proofs
threads=${THREADS:-3}
sources="rtl/top/pool_gather.sv rtl/common/clock_gate.sv"
failed=0

prove() {
    python3 tools/pair_proof.py --top pool_gather --threads "$threads" "$@" $sources || failed=1
}

# GRADE AGAINST REVISION 3, BOTH WAYS
prove grade_on_rev3 --golden build/g1200/rev3 --candidate build/g1200 --expect equivalent --work $work/grade_on_rev3
prove rev3_on_grade --golden build/g1200 --candidate build/g1200/rev3 --expect equivalent --work $work/rev3_on_grade
prove grade_after_reset --golden build/g1200/rev3 --candidate build/g1200 --mode twoway --reset rst_n=0 \
    --expect equivalent --work $work/grade_after_reset

# SCAN SHIFT ENABLE LEFT FREE
# The data gate is open whenever scan_en is high. Revision 3's register then takes the head beat, the grade's holds.
prove grade_scan_free --golden build/g1200/rev3 --candidate build/g1200 --scan free --expect different \
    --work $work/grade_scan_free

# MUTANTS OF THE GRADE
# gate_ready_only leaves start_if_held off the gate, which never matters because it implies load_if_ready.
prove gate_ready_only --golden build/g1200/rev3 --candidate build/g1200 --patch review/mutants/gate_ready_only.patch \
    --expect equivalent --work $work/gate_ready_only
for mutant in gate_held_only held_loads_mid_bag bag_ready_arm_held; do
    prove $mutant --golden build/g1200/rev3 --candidate build/g1200 --patch review/mutants/$mutant.patch \
        --expect different --work $work/$mutant
done

exit $failed
