#!/bin/bash
# Two bad copies of a written func SDC, timed at SS side by side, which the SDC check must refuse:
#  - the cancellation outputs with 1 ps more delay, which the comparison with the sourced SDC must refuse;
#  - clk_s's least mean at the figure that the clock check holds (392 ps) rather than the one of the
#    constraints' own reading, which puts the neighbors' clk_s edge before 450 ps. A release whose
#    constraints set another least mean names it and a late one in SDC_CASE_LEAST and SDC_CASE_LATE.
set -u
least_mean=${SDC_CASE_LEAST:-383}
late_mean=${SDC_CASE_LATE:-392}
written=${1:?name the written func SDC}
folder=${CASES:?name the folder for the bad inputs in CASES}/check_sdc
delay=$folder/delay/imc_h16_func.sdc
least=$folder/least/imc_h16_func.sdc
rm -rf $folder
mkdir -p $folder/delay $folder/least
status=0

# Copy the SDC with one line changed, and refuse a copy that changed some other number of lines
changed_copy() {
    local what=$1 pattern=$2 copy=$3
    echo "case: $what in a copy of $written"
    sed "$pattern" $written > $copy || exit 1
    local changed=$(diff $written $copy | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
        echo "case: FAIL, $changed lines changed where one was meant"
        exit 1
    fi
}
changed_copy "raising the cancellation outputs' maximum delay from 1355 to 1356 ps" \
    's/-max 1355 \$cancellation$/-max 1356 $cancellation/' $delay
changed_copy "setting clk_s's least mean in the neighbors' lag from $least_mean to $late_mean ps" \
    "s/^set sample_lag \\[neighbor_lag clk_s 450 $least_mean\\]\$/set sample_lag [neighbor_lag clk_s 450 $late_mean]/" $least

echo "case: timing the routed block at SS under both copies"
for kind in delay least; do
    CORNER=SS OUT=$folder/$kind/timing NETLIST=$NETLIST SPEF=$SPEF SDC=$folder/$kind/imc_h16_func.sdc \
        $CHECKER -threads $(( (${THREADS:-4} + 1) / 2 )) scripts/sdc_timing.tcl > $folder/$kind/timing.log 2>&1 &
    eval pid_$kind=$!
done
wait $pid_delay
delay_status=$?
wait $pid_least
least_status=$?
grep -h '^sdc:' $folder/delay/timing.log $folder/least/timing.log

# The longer delay: the timing itself passes, and the comparison refuses it
python3 scripts/compare_sdc.py "changed func SS" $SOURCED $folder/delay/timing 2>&1 | tee $folder/compare.log
compare_status=${PIPESTATUS[0]}
if [ $delay_status -eq 0 ] && [ $compare_status -ne 0 ] \
    && grep -q "FAIL changed func SS, .*constraints that the timer holds differ" $folder/compare.log; then
    echo "case: pass, the comparison refused the changed delay"
else
    echo "case: FAIL, the timing exited $delay_status and the comparison $compare_status on the changed delay"
    status=1
fi

# The earlier least mean: the timing refuses the neighbors' clk_s edge
if [ $least_status -ne 0 ] && grep -q "^sdc: FAIL SS neighbors' clk_s edge" $folder/least/timing.log; then
    echo "case: pass, the timing refused the neighbors' clk_s edge before 450 ps"
else
    echo "case: FAIL, the timing exited $least_status on the earlier least mean"
    status=1
fi
exit $status
