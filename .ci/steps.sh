#!/usr/bin/env bash
# Each step runs to the end even when an earlier one failed; the last line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS=build/ci
THREADS=${CI_THREADS:-8}
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
    tail -n 25 "$LOGS/$name.log"
  fi
}

# Steps side by side: each runs in the background with its output held, and wait_steps counts
# them in the order they were started.
background=()
step_bg() {
  local name=$1
  shift
  local before=$failed
  ( step "$name" "$@"; [ $failed -eq $before ] ) > "$LOGS/$name.step" 2>&1 &
  background+=("$!:$name")
}

wait_steps() {
  local entry
  for entry in "${background[@]}"; do
    if wait "${entry%%:*}"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("${entry#*:}")
    fi
    cat "$LOGS/${entry#*:}.step"
  done
  background=()
}

verdict() {
  # signoff's own verdict line decides; a missing line is a failure
  local log=$1
  grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" >/dev/null
}

signoff_step() {
  local log=$LOGS/$1.signoff.log
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ $status -eq 0 ] && verdict "$log"
}

# FUNCTION
# CI tests the RTL that work changes, the 1.2 GHz grade's: revision 3 with the grade's patch,
# under build/g1200/. Benches with line and branch coverage (90% of each, the sign-off bar) and
# the mutant draw at both levels, then hand-made mutants of the grade's changed logic, which the
# draw does not reach. The released revisions' benches run in make regress.
# The two benches run side by side, each on half the threads, and so do the mutants and the proof.
HALF=$(( THREADS > 1 ? THREADS / 2 : 1 ))
step grade-sources make GRADE=1200 grade-sources
step_bg grade-partition-bench signoff_step grade-partition-bench signoff/codebook_partition_1200.toml -j $HALF \
  --only lock,design,bench,coverage${CI_MUTANTS:+,mutants} --out build/ci/signoff_grade_partition
step_bg grade-top-bench signoff_step grade-top-bench signoff/embedding_cache_1200.toml -j $HALF \
  --only lock,design,bench,coverage${CI_MUTANTS:+,mutants} --out build/ci/signoff_grade_top
wait_steps
step_bg grade-mutants make GRADE=1200 grade-mutants BENCH_THREADS=$HALF
# The grade's pool_gather proved equal to revision 3's at every port and cycle, and both run side
# by side in the simulator
step_bg grade-pair make GRADE=1200 check-grade-pair TOOL_THREADS=$HALF
wait_steps

# PARTITION THROUGH PLACEMENT
step partition-synthesis make GRADE=1200 synth-codebook_partition
step partition-placement make GRADE=1200 place-codebook_partition
step partition-equivalence make GRADE=1200 equiv-codebook_partition
step partition-floorplan-targets make GRADE=1200 check-floorplan-codebook_partition
step partition-early signoff_step partition-early signoff/codebook_partition_1200.toml -j $THREADS \
  --early build/g1200/codebook_partition/3_place.def --out build/ci/early_grade_partition

# TOP SYNTHESIS
# The top is synthesized against the partition's timing view, which comes from its layout.
step top-synthesis make GRADE=1200 synth-embedding_cache
step top-early signoff_step top-early signoff/embedding_cache_1200.toml -j $THREADS \
  --early build/g1200/embedding_cache/synth/embedding_cache.v --out build/ci/early_grade_top

# MODELS
step model-tests make model-test

echo
[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
