#!/usr/bin/env bash
# builds both levels from the sources to GDS, signs each off and runs the project's own checks
set -u
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
mkdir -p build/release
passed=0
failed=0

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >build/release/$name.log 2>&1; then
    echo "PASS $name ($((SECONDS - started)) s)"
    passed=$((passed + 1))
    return 0
  fi
  echo "FAIL $name ($((SECONDS - started)) s, build/release/$name.log)"
  tail -n 25 build/release/$name.log
  failed=$((failed + 1))
  return 1
}

# a level that does not build stops everything after it
finish() {
  echo "signoff: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# bank: routed, its views written, then signed off on its own
step bank_build make NUM_CORES=$cores bank-final || finish
step bank_views make NUM_CORES=$cores bank-views || finish
step bank_signoff signoff run signoff/cqm_bank.toml --record -j $cores

# top: built against the bank's views, then signed off
step top_build make NUM_CORES=$cores top-place top-cts top-grt top-route top-final top-eco || finish
step top_signoff signoff run signoff/cqm_top.toml --record -j $cores

# The release bars compare each level with the figures that the runs above recorded, and
# --record and --release don't go together, so they follow as runs of their own, beside
# the project's checks.
half=$(( (cores + 1) / 2 ))
step bank_release signoff run signoff/cqm_bank.toml --release -j $half --out build/signoff/cqm_bank_release &
bank_release=$!
step top_release signoff run signoff/cqm_top.toml --release -j $half --out build/signoff/cqm_top_release &
top_release=$!

# the project's own checks on the routed databases and the sign-off outputs
routed="CHECKS_BANK_ODB=build/cqm_bank/results/asap7/cqm_bank/base/6_final.odb CHECKS_TOP_ODB=build/cqm_top/final.odb"
step vt_mix make $routed vt-mix
step scan_shift make $routed scan-shift scan-shift-top
step x_after_reset make x-after-reset
step ir_sum make ir-sum
step flat_timing make flat-timing
step floorplan make top-check-floorplan bank-check-floorplan bank-check-routed bank-check-routed-bad
step pin_strip make bank-pin-strip-bad
step leaf_split make top-leaf-split-test

for job in $bank_release $top_release; do
  if wait $job; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# the hand-off views, from the databases that the recorded runs judged
step handoff make handoff handoff-bad
finish
