#!/usr/bin/env bash
# ==========================================================================
# ci.sh
# Steps run on every landing, with a pass count
# ==========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/slothbear_ldb.toml
placed=build/slothbear_ldb/3_3_place_gp.odb
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    if "$@" >"$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed"
    else
        failed=$((failed + 1))
        echo "--- $name FAILED"
    fi
    tail -n 15 "$logs/$name.log"
}

# Function and lock, beside the flow through global placement with the
# floorplan and scan checks. The two share no files, and on 15 cores they
# take 12 threads together.
step signoff_function signoff run "$config" --only "${CI_SIGNOFF_CHECKS:-lock,design,bench,coverage,mutants}" \
    --out "$logs/signoff_function" -j 8 >"$logs/signoff_function.step" 2>&1 &
function_job=$!
step flow make ci-flow
wait "$function_job"
function_status=$?
cat "$logs/signoff_function.step"
if [ "$function_status" -ne 0 ] || ! grep -q -- "--- signoff_function passed" "$logs/signoff_function.step"; then
    failed=$((failed + 1))
else
    passed=$((passed + 1))
fi

# The isolation ECO's patched RTL against the same bench and its probe
step isolation_source eco/isolation/apply.sh
step signoff_isolation signoff run signoff/slothbear_ldb_isolation.toml --only lock,design,bench \
    --out "$logs/signoff_isolation" -j 8

# Constraints and taps on the placed database
if [ -f "$placed" ]; then
    step signoff_early signoff run "$config" --early "$placed" --out "$logs/signoff_early"
else
    echo "placed database $placed missing"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
