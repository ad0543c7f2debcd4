#!/usr/bin/env bash
# Continuous-integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
THREADS=${THREADS:-8}

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
}

# Check that sign-off's verdict is no FAIL and no ERROR
verdict() {
    local log=$1
    grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log" >/dev/null
}

signoff_only() {
    local out=$1
    shift
    signoff run "${CONFIG:-signoff/imc.toml}" "$@" --out "build/ci/$out" -j "$THREADS" > "build/ci/$out.verdict" 2>&1
    local status=$?
    cat "build/ci/$out.verdict"
    [ $status -eq 0 ] && verdict "build/ci/$out.verdict"
}

mkdir -p build/ci

# Function: lock, design description and bench on the RTL
step function signoff_only function --only "${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"

# Release 1.1: the patched copy's lock, design description and bench
eco_function() {
    make eco-src && CONFIG=signoff/imc_1_1.toml signoff_only eco_function --only lock,design,bench
}
step eco_function eco_function

# Flow at full size, as far as it goes
step flow make route THREADS="$THREADS"

# Early sign-off of constraints and taps on the placed design
step early signoff_only early --early build/imc/3_place.def

# Floorplan and scan targets, and the check's own failing case
step floorplan make check-floorplan
step floorplan_case make check-floorplan-case

# Router violations and negative slack that signoff/pending does not list
step route_result make check-route
step route_case make check-route-case

# Final netlist of the flow against the RTL
step equiv make equiv THREADS="$THREADS"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
