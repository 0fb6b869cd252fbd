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
# Benches and their line and branch coverage (90% of each, the sign-off bar), at both levels
step partition-bench signoff_step partition-bench signoff/codebook_partition.toml -j $THREADS \
  --only lock,design,bench,coverage${CI_MUTANTS:+,mutants} --out build/ci/signoff_partition
step top-bench signoff_step top-bench signoff/embedding_cache.toml -j $THREADS \
  --only lock,design,bench,coverage${CI_MUTANTS:+,mutants} --out build/ci/signoff_top

# Revision 2, whose RTL and bench are patches applied to copies under build/eco/
step eco-sources make eco-sources
step eco-bench signoff_step eco-bench signoff/embedding_cache_eco.toml -j $THREADS \
  --only lock,design,bench,coverage${CI_MUTANTS:+,mutants} --out build/ci/signoff_eco

# Revision 3, patched onto revision 2's sources under build/rev3/, and hand-made mutants of its
# new logic, which the sign-off draw does not reach
step rev3-sources make rev3-sources
step rev3-bench signoff_step rev3-bench signoff/embedding_cache_meco.toml -j $THREADS \
  --only lock,design,bench,coverage${CI_MUTANTS:+,mutants} --out build/ci/signoff_rev3
step rev3-mutants make rev3-mutants BENCH_THREADS=$THREADS

# PARTITION THROUGH PLACEMENT
step partition-synthesis make synth-codebook_partition
step partition-placement make place-codebook_partition
step partition-equivalence make equiv-codebook_partition
step partition-floorplan-targets make check-floorplan-codebook_partition
step partition-early signoff_step partition-early signoff/codebook_partition.toml -j $THREADS \
  --early build/codebook_partition/3_place.def --out build/ci/early_partition

# TOP SYNTHESIS
step top-synthesis make synth-embedding_cache
step top-early signoff_step top-early signoff/embedding_cache.toml -j $THREADS \
  --early build/embedding_cache/synth/embedding_cache.v --out build/ci/early_top

# MODELS
step model-tests make model-test

echo
[ $failed -eq 0 ] || echo "failed steps: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
