#!/usr/bin/env bash
# Gate check runs
#
# Usage: h16_1_3/gate_check_runs.sh LABEL DESIGN_JSON LOG_DIR pass|refuse -- COMMAND...
# Runs the bench once for each entry of bench.plusargs in DESIGN_JSON, or only
# the tests named in RUNS. In pass mode a run passes when the command exits 0
# and its log holds BENCH PASS and GATE CHECK PASS, and no BENCH FAIL or gate
# mismatch. In refuse mode a run passes when the gate check reported a
# mismatch, which it prints as it happens, since the bench may stop the run.

set -u
label=$1
design=$2
log_dir=$3
mode=$4
shift 5
command=("$@")

# Read the runs
source "$(dirname "$0")/bench_runs.sh"
read_bench_runs "$label" "$design" || exit 1

mkdir -p "$log_dir"
errors=0
declare -A total_reference total_enabled total_passed total_unknown total_mismatches
printf '%-10s %-16s %-10s %8s\n' "$label" run result seconds

for index in "${!runs[@]}"; do
    run=${runs[$index]}
    name=${names[$index]}
    log=$log_dir/$name.log

    # Run the bench with the check
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "${command[@]}" $run > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # Judge the run
    mismatch_lines=$(grep -c "^gate check: MISMATCH" "$log")
    if [ "$mode" = pass ]; then
        if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log" \
            && grep -q "^GATE CHECK PASS" "$log" && ! grep -q "^GATE CHECK FAIL" "$log" && [ "$mismatch_lines" -eq 0 ]; then
            result=pass
        else
            result=FAIL
            errors=$((errors + 1))
        fi
    else
        if [ "$mismatch_lines" -gt 0 ] && ! grep -q "^GATE CHECK PASS" "$log"; then
            result=refused
        else
            result="NOT REFUSED"
            errors=$((errors + 1))
        fi
    fi
    printf '%-10s %-16s %-10s %8.2f\n' "$label" "$name" "$result" "$seconds"

    # Show the counts, and the first mismatches or the end of a failing log
    grep "^gate check: " "$log" | grep -v MISMATCH | sed "s/^gate check: /           /"
    grep -m 4 "^gate check: MISMATCH" "$log" | sed "s/^gate check: /           /"
    if [ "$result" = FAIL ]; then
        grep -m 3 "BENCH FAIL" "$log" | sed "s/^/           /"
        grep -q "^GATE CHECK" "$log" || tail -3 "$log" | sed "s/^/           /"
    fi

    # Add the counts to the totals
    while read -r group reference enabled passed unknown mismatches; do
        total_reference[$group]=$(( ${total_reference[$group]:-0} + reference ))
        total_enabled[$group]=$(( ${total_enabled[$group]:-0} + enabled ))
        total_passed[$group]=$(( ${total_passed[$group]:-0} + passed ))
        total_unknown[$group]=$(( ${total_unknown[$group]:-0} + unknown ))
        total_mismatches[$group]=$(( ${total_mismatches[$group]:-0} + mismatches ))
    done < <(awk '/^gate check: / && $NF ~ /^[0-9]+$/ && $(NF-2) ~ /\./ {
                      group = $3; for (i = 4; i <= NF - 7; i++) group = group "_" $i
                      print group, $(NF-5), $(NF-4), $(NF-3), $(NF-1), $NF }' "$log")
done

# Report the totals of all runs
echo "$label: every run, per group"
printf '           %-14s %12s %12s %12s %8s %9s %10s\n' group "1.2 edges" enabled passed ratio unknown mismatches
for group in copy_read pending_write pending_read history master copy_write; do
    reference=${total_reference[$group]:-0}
    passed=${total_passed[$group]:-0}
    ratio=$(python3 -c "print(f'{$passed / $reference:.5f}' if $reference else '-')")
    printf '           %-14s %12d %12d %12d %8s %9d %10d\n' "${group/_/ }" "$reference" "${total_enabled[$group]:-0}" \
        "$passed" "$ratio" "${total_unknown[$group]:-0}" "${total_mismatches[$group]:-0}"
done

if [ $errors -ne 0 ]; then
    echo "$label: $errors of ${#runs[@]} run(s) failed"
    exit 1
fi
echo "$label: ${#runs[@]} run(s) $([ "$mode" = pass ] && echo passed || echo refused)"
