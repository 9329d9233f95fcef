#!/usr/bin/env bash
# Runs every check that CI holds the design to, one step after another, and
# prints a closing count. A step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/test
rm -f build/test/flow.result
passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local log=build/test/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

# FLOW THROUGH GLOBAL PLACEMENT
# Runs beside the simulations on its own four threads, with the mutants on
# eight, so the machine's fifteen cores are not oversubscribed.
(
  step place make place
  step early signoff run signoff/drayton_amdem.toml --early build/pnr/4_place.odb --out build/signoff/early
  step floorplan make check
  step floorplan-spares-fault make check-fault-spares
  step antenna-strict-fault make antenna-strict-fault
  step gate-enables make gate-enables
  step stitch make stitch
  step scan-shift make scan-shift
  echo "$passed $failed ${failed_steps[*]}" >build/test/flow.result
) >build/test/flow.out 2>&1 &
flow_job=$!

# CONFIGURATIONS
# Revision B's and the extra-rule DRC runs' sign-off files are read here;
# their runs need the routed layouts.
step configurations bash -c 'for file in signoff/drayton_amdem.toml signoff/drayton_amdem_revb.toml signoff/drayton_amdem_extra_rules.toml signoff/drayton_amdem_revb_extra_rules.toml; do signoff validate "$file" || exit 1; done'

# MODEL, UNITS, BENCH AND MUTANTS
step model make model
step unit-transform make unit-transform
step unit-pass make unit-pass
step unit-front make unit-front
step unit-front-faults make unit-front-faults
step unit-arrays make unit-arrays
step unit-arrays-faults make unit-arrays-faults
step unit-regfile make unit-regfile
step unit-blanker make unit-blanker
step unit-blanker-fault make unit-blanker-fault
step fourstate make fourstate
step equivalence make -j 3 equivalence
step bench signoff run signoff/drayton_amdem.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci

wait $flow_job
cat build/test/flow.out
if [ -f build/test/flow.result ]; then
  read -r flow_passed flow_failed flow_steps <build/test/flow.result
  passed=$((passed + flow_passed))
  failed=$((failed + flow_failed))
  [ -n "$flow_steps" ] && failed_steps+=($flow_steps)
else
  failed=$((failed + 1))
  failed_steps+=(flow)
fi

# LISTED MISSES
# A step named in tests/known_misses still runs and still counts as failed,
# but does not fail the run while its reason stands there.
unlisted=0
for name in "${failed_steps[@]}"; do
  if grep -q "^$name " tests/known_misses 2>/dev/null; then
    echo "listed miss: $(grep "^$name " tests/known_misses)"
  else
    unlisted=$((unlisted + 1))
  fi
done

echo
echo "tests: $passed passed, $failed failed"
[ "$unlisted" -eq 0 ]
