#!/usr/bin/env bash
# builds both levels from the sources to GDS, signs each off and runs the project's own checks
set -u
cd "$(dirname "$0")/.."
cores=${NUM_CORES:-8}
mkdir -p build/release
results=build/release/results.txt
: >$results

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >build/release/$name.log 2>&1; then
    echo "PASS $name ($((SECONDS - started)) s)"
    echo "PASS $name" >>$results
    return 0
  fi
  echo "FAIL $name ($((SECONDS - started)) s, build/release/$name.log)"
  tail -n 25 build/release/$name.log
  echo "FAIL $name" >>$results
  return 1
}

# a level that does not build stops everything after it
finish() {
  wait
  echo "signoff: $(grep -c '^PASS' $results) passed, $(grep -c '^FAIL' $results) failed"
  ! grep -q '^FAIL' $results
  exit
}

# bank: routed and its views written
step bank_build make NUM_CORES=$cores bank-final || finish
step bank_views make NUM_CORES=$cores bank-views || finish

# The bank's sign-off and its release bars run beside the top's build, at two threads, so
# that the top's stages keep their 14. --record and --release don't go together, so the
# release bars are a run of their own, after the recorded one.
{
  step bank_signoff signoff run signoff/cqm_bank.toml --record -j 2 &&
    step bank_release signoff run signoff/cqm_bank.toml --release -j 2 --out build/signoff/cqm_bank_release
} &
bank=$!
step top_build make NUM_CORES=$cores top-place top-cts top-grt top-route top-final top-eco || finish

# the project's own checks on the routed databases, beside the top's sign-off
routed="CHECKS_BANK_ODB=build/cqm_bank/results/asap7/cqm_bank/base/6_final.odb CHECKS_TOP_ODB=build/cqm_top/final.odb"
{
  step vt_mix make $routed vt-mix
  step scan_shift make $routed scan-shift scan-shift-top
  step x_after_reset make x-after-reset
  step flat_timing make flat-timing
  step floorplan make top-check-floorplan bank-check-floorplan bank-check-routed bank-check-routed-bad
  step pin_strip make bank-pin-strip-bad
  step leaf_split make top-leaf-split-test
  step insertion_delay make insertion-delay insertion-delay-bad
} &
checks=$!

# the top's recorded run writes runs/signoff.csv after the bank's has
wait $bank
step top_signoff signoff run signoff/cqm_top.toml --record -j 12
step top_release signoff run signoff/cqm_top.toml --release -j 12 --out build/signoff/cqm_top_release &
step ir_sum make ir-sum
wait

# the hand-off views, from the databases that the recorded runs judged
step handoff make handoff handoff-bad

# both cores placed on a chip floorplan from the hand-off alone
step chip_trial make chip-trial chip-trial-bad
finish
