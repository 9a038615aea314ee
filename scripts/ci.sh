#!/usr/bin/env bash
# Runs every CI step, even after a failure, and ends with one summary line.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), log $log_dir/$name.log"
    tail -n 20 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

signoff_step() {
  local out=$1
  shift
  signoff run "$@" --out "$log_dir/$out"
}

# reference model
step model python3 -m pytest -q model

# RTL, testbench, coverage and mutants
step function-partition signoff_step function-partition signoff/cluster_partition.toml --only lock,design,bench,coverage,mutants
step function-engine signoff_step function-engine signoff/engine.toml --only lock,design,bench,coverage,mutants

# the bench in the four-state simulator with the RTL's assertions
step bench-sim make bench-sim
step bench-sim-negative make bench-sim-negative

# partition through global placement
step partition-place make partition-place
step placement-gate make gate-partition
step placement-gate-negative make gate-partition-negative
step floorplan make floorplan-partition
step floorplan-negative make floorplan-partition-negative
step starting-utilization-negative make starting-utilization-negative
step equivalence make equiv-partition
step equivalence-negative make equiv-partition-negative
step spare-cells make spare-placed
step spare-cells-negative make spare-negative
step slvt make slvt-partition
step slvt-negative make slvt-negative
step scan-shift make scan-partition
step scan-shift-negative make scan-partition-negative
step unknowns make xcheck
step unknowns-negative make xcheck-negative
step register-port-reset make register-port-reset
step register-port-reset-negative make register-port-reset-negative
step bump-sources-negative make bump-sources-negative
step abstract-listing-negative make abstract-listing-negative
step power-classes-negative make power-classes-negative
step signoff-negative make signoff-negative

# early sign-off of both levels
step early-partition signoff_step early-partition signoff/cluster_partition.toml --early build/cluster_partition/place/place.def
step engine-synth make engine-synth-blackbox
step early-engine signoff_step early-engine signoff/engine.toml --early build/ci/engine-synth/netlist.v -D partition_views=build/ci/no-views

echo "ci: $passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
  exit 1
fi
