#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Record one step's verdict
step() {
    local name=$1
    shift
    echo "ci: $name: running"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log"
    fi
}

# Judge a signoff run by its verdict line
signoff_step() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

# Function checks run beside the flow
echo "ci: function checks start in the background"
( signoff_step "$out/function.signoff" signoff/pdcch.toml --only lock,design,bench,coverage,mutants -j 6 \
      --out build/signoff/ci-function > /dev/null 2>&1; echo $? > "$out/function.status" ) &
function_pid=$!

step model-tests python3 -m pytest -q model/tests
for bench in tests/unit/*_tb.sv; do
    name=$(basename "$bench" _tb.sv)
    step "unit-$name" bash tests/unit/run_unit.sh "$name"
done
step kit make kit

# Write the patched copies of releases 1.1 and 1.2, of the speed grade and of the power recovery before their function
# checks start, since these read them; their corners need the updated kit
step sources make --no-print-directory grade-sources
step lp-sources make --no-print-directory lp-sources

# The setting register reset bench on every release's RTL, and on a copy of the frozen RTL with a lost reset
step settings-reset make --no-print-directory settings-reset
step settings-reset-faults make --no-print-directory settings-reset-faults

echo "ci: functional ECO's function checks start in the background, then release 1.2's and release 2.1's"
( signoff_step "$out/ack-function.signoff" signoff/pdcch_ack_eco.toml \
      --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-ack-function > /dev/null 2>&1
  echo $? > "$out/ack-function.status"
  signoff_step "$out/status-function.signoff" signoff/pdcch_status_eco.toml \
      --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-status-function > /dev/null 2>&1
  echo $? > "$out/status-function.status"
  signoff_step "$out/lp-function.signoff" signoff/pdcch_lp.toml \
      --only lock,design,bench,coverage,mutants,faults -j 4 --out build/signoff/ci-lp-function > /dev/null 2>&1
  echo $? > "$out/lp-function.status" ) &
ack_function_pid=$!

echo "ci: speed grade's function checks start in the background"
( signoff_step "$out/grade-function.signoff" signoff/pdcch_1228.toml \
      --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-grade-function > /dev/null 2>&1
  echo $? > "$out/grade-function.status" ) &
grade_function_pid=$!
for bench in pdcch_lane_eq pdcch_reest_latency; do
    step "grade-unit-$bench" bash build/pdcch_1228/tests/unit/run_unit.sh "$bench"
done

step kit-faults make kit-faults
step port-compare make --no-print-directory port-compare
step port-compare-faults make --no-print-directory port-compare-faults
step gate-shares make --no-print-directory gate-shares
step gate-shares-faults make --no-print-directory gate-shares-faults

# Place release 2.1 and check it
step flow make --no-print-directory ci-flow

wait $function_pid
echo "ci: function: lock, design, bench, coverage, mutants"
cat "$out/function.signoff"
if [ "$(cat "$out/function.status" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "ci: function: passed"
else
    failed=$((failed + 1))
    failures+=("function")
    echo "ci: function: FAILED"
fi

# Collect a background sign-off job by name
collect() {
    local name=$1
    cat "$out/$name.signoff" 2>/dev/null
    if [ "$(cat "$out/$name.status" 2>/dev/null)" = "0" ]; then
        passed=$((passed + 1))
        echo "ci: $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED"
    fi
}

wait $ack_function_pid
echo "ci: ack-function: release 1.1's patched copy, lock, design, bench, coverage, mutants"
collect ack-function

echo "ci: status-function: release 1.2's patched copy (the STATUS mend), lock, design, bench, coverage, mutants"
collect status-function

echo "ci: lp-function: release 2.1's patched copy, lock, design, bench, coverage, mutants, faults"
collect lp-function

wait $grade_function_pid
echo "ci: grade-function: the speed grade's patched copy, lock, design, bench, coverage, mutants"
collect grade-function

[ $failed -eq 0 ] || echo "ci: failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
