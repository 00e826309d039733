#!/bin/bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  local name=$1
  shift
  if "$@"; then
    passed=$((passed + 1))
    echo "pass: $name"
  else
    failed=$((failed + 1))
    echo "FAIL: $name"
  fi
}

# RTL, bench and cases
step "lock, design, bench, coverage and mutants" \
  signoff run signoff/bfc.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
step "four-state simulation of the RTL after reset" make check-xprop
step "half subframe bit's cases with two lanes" make bench-lanes2

# flow through global placement, which stops on open constraints, illegal macros and open supplies
step "flow through placement" make place THREADS=8
step "floorplan and scan targets" make check
step "spare clusters and their distances" make spares
step "placed netlist equal to the RTL" make check-equiv
step "early sign-off on the placed design" make early

# own checks that need no clock tree
step "scan shift through every chain" make check-scan
step "utilization, threshold mix and pins" make check-layout

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
