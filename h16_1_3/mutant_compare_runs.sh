#!/usr/bin/env bash
# Mutant comparison runs
#
# Usage: h16_1_3/mutant_compare_runs.sh LABEL RUNS_JSON LOG_DIR pass|refuse -- COMMAND...
# Runs the compare top once for each entry of bench.plusargs in RUNS_JSON (a
# design.json), or only the runs named in RUNS. A run is named by its
# +compare_run plusarg, or else by its test. In pass mode a run passes when the
# command exits 0 and its log holds BENCH PASS, no BENCH FAIL and the compare's
# pass line. In refuse mode a run passes when the compare's FAIL line shows
# that a port differed.

set -u
label=$1
design=$2
log_dir=$3
mode=$4
shift 5
command=("$@")

# Read the runs and their names
source "$(dirname "$0")/bench_runs.sh"
read_bench_runs "$label" "$design" || exit 1

mkdir -p "$log_dir"
errors=0
printf '%-12s %-16s %-12s %8s\n' "$label" run result seconds

for index in "${!runs[@]}"; do
    run=${runs[$index]}
    name=${names[$index]}
    log=$log_dir/$name.log

    # Run the bench with the mutant beside it
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "${command[@]}" $run > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # Judge the run
    if [ "$mode" = pass ]; then
        if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
            && grep -q "^compare: pass $name," "$log" && ! grep -q "^compare: FAIL" "$log"; then
            result=pass
        else
            result=FAIL
            errors=$((errors + 1))
        fi
    else
        if grep -q "^compare: FAIL $name," "$log"; then
            result=refused
        else
            result="NOT REFUSED"
            errors=$((errors + 1))
        fi
    fi
    printf '%-12s %-16s %-12s %8.2f\n' "$label" "$name" "$result" "$seconds"

    # Show the counts and the first port difference, or the end of a failing log
    grep "^compare: " "$log" | grep -v "^compare: clk_pll cycle \|^compare: lane 6 copy word \|^compare: lane 6 copy read of " \
        | sed "s/^compare: /             /"
    if [ "$result" = FAIL ]; then
        grep -m 3 "BENCH FAIL" "$log" | sed "s/^/             /"
        grep -q "^compare: \(pass\|FAIL\) " "$log" || tail -3 "$log" | sed "s/^/             /"
    fi
done

if [ $errors -ne 0 ]; then
    echo "$label: $errors of ${#runs[@]} run(s) failed"
    exit 1
fi
echo "$label: ${#runs[@]} run(s) $([ "$mode" = pass ] && echo passed || echo refused)"
