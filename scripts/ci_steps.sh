#!/usr/bin/env bash
# runs the landing checks side by side and prints one line per step
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  if "$@" >build/ci/$name.log 2>&1; then
    echo "PASS $name"
    return 0
  fi
  echo "FAIL $name (build/ci/$name.log)"
  tail -n 25 build/ci/$name.log
  return 1
}

run_group() {
  local pids=()
  local names=()
  for entry in "$@"; do
    local name=${entry%%:*}
    local command=${entry#*:}
    step "$name" bash -c "$command" &
    pids+=($!)
    names+=("$name")
  done
  for index in "${!pids[@]}"; do
    if wait "${pids[$index]}"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
}

# function checks of both levels, the bank through placement, the top's netlist
run_group \
  "function_top:signoff run signoff/cqm_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/function_top" \
  "function_bank:signoff run signoff/cqm_bank.toml --only lock,design,bench,mutants,coverage -j 4 --out build/ci/function_bank" \
  "bank_place:make bank-place NUM_CORES=4" \
  "top_synth:make top-synth NUM_CORES=2"

# constraints at both levels, the floorplan and placement rules of the bank, and
# known control outputs after reset, the command-data and port-read proofs, each rule also on a spoilt
# copy, where it must fail
run_group \
  "early_bank:make bank-early" \
  "early_top:make top-early" \
  "floorplan_bank:make bank-check-floorplan bank-check-floorplan-bad" \
  "placed_bank:make bank-check-placed bank-check-placed-bad" \
  "reset_x:make x-after-reset x-after-reset-bad" \
  "formal:make formal-command-hold formal-command-hold-bad formal-port-read-select formal-port-read-select-bad"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
