# Bench runs of a design description
#
# read_bench_runs LABEL DESIGN_JSON fills runs with the entries of
# bench.plusargs, and names with each run's name: its +compare_run plusarg, or
# else its test. RUNS, if set, keeps only the runs that it names.

read_bench_runs() {
    local label=$1 design=$2 run name all_runs
    runs=()
    names=()
    if [ ! -f "$design" ]; then
        echo "$label: $design is missing, so no run can be made"
        return 1
    fi
    mapfile -t all_runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
    for run in "${all_runs[@]}"; do
        name=$(echo "$run" | sed -n 's/.*+compare_run=\([^ ]*\).*/\1/p')
        [ -n "$name" ] || name=$(echo "$run" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
        if [ -n "${RUNS:-}" ] && [[ " $RUNS " != *" $name "* ]]; then
            continue
        fi
        runs+=("$run")
        names+=("$name")
    done
    if [ ${#runs[@]} -eq 0 ]; then
        echo "$label: no runs${RUNS:+ named $RUNS} were found in $design"
        return 1
    fi
}
