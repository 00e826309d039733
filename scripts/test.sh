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

# the released RTL: release 1.3's tree with the patches of eco/, in a copy under build/
step "patched copy of the tree" make eco-tree
step "lock, design, bench, coverage and mutants of the released RTL" \
  signoff run signoff/bfc_subframe.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
step "four-state simulation of the released RTL after reset" \
  make -C build/bfc_subframe/src check-xprop CHECK_DIR=$PWD/build/checks
step "early sign-off on the released design's synthesis" make eco-early THREADS=8

# the frozen RTL, from which make builds release 1.3's layout
step "design and bench of the frozen RTL" \
  signoff run signoff/bfc.toml --only design,bench --out build/signoff/ci-frozen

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
