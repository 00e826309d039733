#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# Under make test the Makefile's exports name bfc's folders and settings, which would win over each
# level's own defaults in the makes below, so they are taken back here.
unset LEVEL NUM_LANES DESIGN DESIGN_JSON THREADS BUILD_DIR SYNTH_DIR MAKEFLAGS MFLAGS MAKELEVEL

# Each level runs its steps in a shell of its own, bfc4 beside bfc, and keeps every step's output in
# its own log. The flows take 8 and 6 threads, so both fit the machine at once.
logs=build/ci
mkdir -p "$logs"
started=$SECONDS

run_level() {
  local level=$1
  local log=$logs/$level.log
  local results=$logs/$level.results
  local step_log=$logs/$level.step
  : > "$log"
  : > "$results"
  rm -f "$logs/$level.done"

  step() {
    local name=$1
    shift
    local begun=$SECONDS
    "$@" > "$step_log" 2>&1
    local status=$?
    { echo "== $name: $*, exit $status, $((SECONDS - begun)) s"; cat "$step_log"; } >> "$log"
    if [ $status -eq 0 ]; then
      echo "pass: $level: $name ($((SECONDS - begun)) s)" | tee -a "$results"
    else
      echo "FAIL: $level: $name ($((SECONDS - begun)) s)" | tee -a "$results"
      tail -15 "$step_log" | sed "s/^/  $level: /"
    fi
  }

  # RTL, bench and cases
  step "lock, design, bench, coverage and mutants" \
    signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-$level
  step "four-state simulation of the RTL after reset" make LEVEL=$level check-xprop
  if [ "$level" = bfc ]; then
    step "half subframe bit's cases with two lanes" make bench-lanes2
  fi

  # flow through global placement, which stops on open constraints, illegal macros and open supplies
  step "flow through placement" make LEVEL=$level place
  step "floorplan and scan targets" make LEVEL=$level check
  step "spare clusters and their distances" make LEVEL=$level spares
  step "placed netlist equal to the RTL" make LEVEL=$level check-equiv
  step "early sign-off on the placed design" make LEVEL=$level early

  # own checks that need no clock tree
  step "scan shift through every chain" make LEVEL=$level check-scan
  step "utilization, threshold mix and pins" make LEVEL=$level check-layout
  rm -f "$step_log"
  touch "$logs/$level.done"
}

levels=(bfc bfc4)
for level in "${levels[@]}"; do
  run_level "$level" &
done
wait

passed=0
failed=0
for level in "${levels[@]}"; do
  passed=$((passed + $(grep -c "^pass:" "$logs/$level.results")))
  failed=$((failed + $(grep -c "^FAIL:" "$logs/$level.results")))
  echo "$level: $(grep -c "^pass:" "$logs/$level.results") passed, $(grep -c "^FAIL:" "$logs/$level.results") failed, log in $logs/$level.log"
  # a level whose shell stopped early fails, whatever it counted
  if [ ! -f "$logs/$level.done" ]; then
    failed=$((failed + 1))
    echo "FAIL: $level: its steps did not all run"
  fi
done
echo "tests took $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
