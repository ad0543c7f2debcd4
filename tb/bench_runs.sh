#!/usr/bin/env bash
# Testbench runs and their summary
#
# Usage: tb/bench_runs.sh LABEL LOG_DIR -- COMMAND... -- RUN [RUN...]
# Each RUN is a set of plusargs joined by commas (test=workload) and may end in
# "@EXTRA", options for the command itself, with @ between words. A run passes when the command exits 0
# and its log holds BENCH PASS and no BENCH FAIL. A failing run listed in
# signoff/pending (imc:bench:test=NAME) is a listed miss; a passing one listed there
# is an error, because its row must go.

set -u
label=$1
log_dir=$2
shift 3
command=()
while [ "$1" != "--" ]; do
    command+=("$1")
    shift
done
shift

mkdir -p "$log_dir"
pending=signoff/pending
errors=0
total_start=$(date +%s.%N)
printf '%-10s %-40s %-12s %8s\n' "$label" run result seconds

for run in "$@"; do
    plusargs=${run%%@*}
    extra=""
    [ "$plusargs" != "$run" ] && extra=${run#*@} && extra=${extra//@/ }
    name=$plusargs
    [ -n "$extra" ] && name="$plusargs ($extra)"
    log=$log_dir/$(echo "$name" | tr ' =,:+()/' '________').log
    args=()
    for word in ${plusargs//,/ }; do
        args+=("+$word")
    done
    args+=("+period_ns=${BENCH_PERIOD:-0.678168}")

    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "${command[@]}" $extra "${args[@]}" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    if [ $status -eq 0 ] && grep -q "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
        result=pass
        if [ -f $pending ] && grep -q "^imc:bench:$plusargs\b" $pending; then
            result="pass, listed"
            errors=$((errors + 1))
        fi
    else
        result=FAIL
        if [ -f $pending ] && grep -q "^imc:bench:$plusargs\b" $pending; then
            result="listed miss"
        else
            errors=$((errors + 1))
        fi
    fi
    printf '%-10s %-40s %-12s %8.2f\n' "$label" "$name" "$result" "$seconds"
    grep -E "^FIGURE" "$log" | sed "s/^/           /"
    if [ "$result" != pass ]; then
        grep -m 3 "BENCH FAIL" "$log" | sed "s/^/           /"
        [ $status -ne 0 ] && ! grep -q "BENCH" "$log" && tail -3 "$log" | sed "s/^/           /"
    fi
done

total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf '%-10s %-40s %-12s %8.2f\n' "$label" "all runs" "" "$total"
if [ $errors -ne 0 ]; then
    echo "$label: $errors run(s) failed outside signoff/pending, or passed while listed there"
    exit 1
fi
