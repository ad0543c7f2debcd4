#!/usr/bin/env bash
# Continuous-integration steps
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
THREADS=${THREADS:-8}

# Count a step's result, and show the end of its log if it failed
count() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "ci: step $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: step $name FAILED ($status) in $seconds s; last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
}

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: step $name: $*"
    local start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    count "$name" $? $((SECONDS - start))
}

# Run steps side by side, each in the background, and count them once all end
side_by_side() {
    local names=() name
    while [ $# -gt 0 ]; do
        name=$1
        shift
        local command=()
        while [ $# -gt 0 ] && [ "$1" != "--" ]; do
            command+=("$1")
            shift
        done
        [ $# -gt 0 ] && shift
        echo "ci: step $name: ${command[*]} (side by side)"
        names+=("$name")
        (
            start=$SECONDS
            "${command[@]}" > "build/ci/$name.log" 2>&1
            echo "$? $((SECONDS - start))" > "build/ci/$name.status"
        ) &
    done
    wait
    local status seconds
    for name in "${names[@]}"; do
        status=missing
        seconds=?
        read -r status seconds < "build/ci/$name.status"
        count "$name" "$status" "$seconds"
    done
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

# Function: lock, design description, bench, coverage and mutants of 1.0 and
# of release 1.3.1, the design under work, side by side
FUNCTION_CHECKS=${CI_FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
function_1_0() {
    THREADS=7 signoff_only function --only "$FUNCTION_CHECKS"
}
h16_1_3_1_function() {
    make h16_1_3_1-src && THREADS=8 CONFIG=signoff/imc_h16_1_3_1.toml signoff_only h16_1_3_1_function --only "$FUNCTION_CHECKS"
}
side_by_side function function_1_0 -- h16_1_3_1_function h16_1_3_1_function

# Release 1.1: the patched copy's lock, design description and bench
eco_function() {
    make eco-src && CONFIG=signoff/imc_1_1.toml signoff_only eco_function --only lock,design,bench
}
step eco_function eco_function

# Release 1.1.1: its self-contained constraints and its configuration. Its
# constraints apply to the 1.1 layout, which CI does not build, so make
# signoff times them.
erratum_constraints() {
    make erratum-sdc && signoff validate signoff/imc_1_1_1.toml
}
step erratum_constraints erratum_constraints

# Release 1.1.2: the patched copy's lock, design description and bench
function_1_1_2() {
    make 1_1_2-src && CONFIG=signoff/imc_1_1_2.toml signoff_only function_1_1_2 --only lock,design,bench
}
step function_1_1_2 function_1_1_2

# AXI4-Lite port under rst_n: the directed test must catch a transfer taken in
# reset on the 1.1.1 and 1.3 RTL, and pass on both with the port mend
step reset_axi make reset-axi-case reset-axi-fixed

# 16-lane derivative: the patched copy's lock, design description and bench
h16_function() {
    make h16-src && CONFIG=signoff/imc_h16.toml signoff_only h16_function --only lock,design,bench
}
step h16_function h16_function

# Flow at full size of the released design and of the design under work, side
# by side on the cores, through detailed routing. The design under work runs on
# the 8 threads of its release build, so that CI lays out what sign-off judged.
FLOW_THREADS=${FLOW_THREADS:-7}
side_by_side flow make route THREADS="$FLOW_THREADS" -- h16_1_3_1_flow make h16_1_3_1-route THREADS=8

# Early sign-off of constraints and taps on each placed design
early_1_0() {
    THREADS=7 signoff_only early --early build/imc/3_place.def
}
h16_1_3_1_early() {
    THREADS=8 CONFIG=signoff/imc_h16_1_3_1.toml signoff_only h16_1_3_1_early --early build/imc_h16_1_3_1/3_place.def
}
side_by_side early early_1_0 -- h16_1_3_1_early h16_1_3_1_early

# Floorplan and scan targets of each placed design, and the check's own failing cases
side_by_side floorplan make check-floorplan -- floorplan_case make check-floorplan-case -- \
    h16_1_3_1_floorplan make h16_1_3_1-check-floorplan -- h16_1_3_1_floorplan_case make h16_1_3_1-check-floorplan-case

# Router violations and negative slack that signoff/pending does not list
step route_result make check-route
step route_case make check-route-case

# Release 1.3.1's router violations and slack, under its own name
step h16_1_3_1_route_result make h16_1_3_1-check-route
step h16_1_3_1_route_case make h16_1_3_1-check-route-case

# Final netlist of each flow against its RTL
step equiv make equiv THREADS="$THREADS"
step h16_1_3_1_equiv make h16_1_3_1-equiv THREADS="$THREADS"

echo "ci: total $SECONDS s"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
