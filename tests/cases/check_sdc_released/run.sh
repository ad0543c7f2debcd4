#!/bin/bash
# The SDC check's failing cases of release 1.1.1:
#  - the released func constraints of 1.1 on the 1.1.1 layout, timed at SS and FF side by side. At SS the
#    check must refuse the neighbors' clk_pll, clk_s and aclk edges, which stand before their limits. The
#    port groups of both corners are listed, and give the released lags.
#  - the port group listing on a copy of the 1.1.1 func SS timing whose scan inputs 0 to 6 take 10 ps more
#    maximum delay, a lag where the scan ports take none, which it must refuse.
set -u
released=${1:?name the released func SDC}
final=${E111_FINAL:?name the layout in E111_FINAL}
folder=${CASES:?name the folder for the bad inputs in CASES}/check_sdc_released
logs=${LOGS:?name the log folder in LOGS}
written=${WRITTEN:?name the 1.1.1 func SS timing folder in WRITTEN}
rm -rf $folder
mkdir -p $folder $logs
status=0

echo "case: timing $final at SS and FF under $released"
for corner in SS FF; do
    CORNER=$corner OUT=$folder/$corner NETLIST=$final.v SPEF=$final.spef SDC=$released \
        $CHECKER -threads $(( (${THREADS:-4} + 1) / 2 )) scripts/sdc_timing.tcl > $logs/released_sdc_timing_func_$corner.log 2>&1 &
    eval pid_$corner=$!
done
wait $pid_SS
ss_status=$?
wait $pid_FF
ff_status=$?
grep -h '^sdc:' $logs/released_sdc_timing_func_SS.log $logs/released_sdc_timing_func_FF.log

# At SS every neighbors' edge must be refused; FF has no edge rule and must time
refused=0
for clock in clk_pll clk_s aclk; do
    if grep -q "^sdc: FAIL SS neighbors' $clock edge" $logs/released_sdc_timing_func_SS.log; then
        refused=$((refused + 1))
    else
        echo "case: FAIL, the timing did not refuse the released $clock edge at SS"
    fi
done
if [ $ss_status -ne 0 ] && [ $refused -eq 3 ]; then
    echo "case: pass, the timing refused all three released neighbors' edges at SS"
else
    echo "case: FAIL, the timing exited $ss_status at SS and refused $refused of 3 edges"
    status=1
fi
if [ $ff_status -ne 0 ]; then
    echo "case: FAIL, the timing at FF exited $ff_status"
    status=1
fi

# The released lags, per port group
for corner in SS FF; do
    python3 scripts/port_groups.py func $corner $folder/$corner 2>&1 | tee $logs/released_port_groups_func_$corner.log
    if [ ${PIPESTATUS[0]} -ne 0 ]; then
        echo "case: FAIL, the port groups of the released constraints at $corner did not list"
        status=1
    fi
done

# A lag on the scan inputs
echo "case: raising the maximum delay of scan_in[0] to scan_in[6] by 10 ps in a copy of $written"
copy=$folder/scan_lag
mkdir -p $copy
cp $written/ports.tsv $copy/
sed -E 's/^(set_input_delay )339\.0840( .* -max .*\[get_ports \{scan_in\[[0-6]\]\}\])$/\1349.0840\2/' \
    $written/constraints.sdc > $copy/constraints.sdc
changed=$(diff $written/constraints.sdc $copy/constraints.sdc | grep -c '^>')
if [ "$changed" -ne 7 ]; then
    echo "case: FAIL, $changed lines changed where seven were meant"
    exit 1
fi
python3 scripts/port_groups.py func SS $copy > $folder/scan_lag.log 2>&1
lag_status=$?
cat $folder/scan_lag.log
if [ $lag_status -ne 0 ] && grep -q "FAIL func SS, scan in 0 to 6 has a lag of 10.00 ps where it takes none" $folder/scan_lag.log; then
    echo "case: pass, the port groups refused the scan inputs' lag"
else
    echo "case: FAIL, the port groups exited $lag_status on the scan inputs' lag"
    status=1
fi
exit $status
