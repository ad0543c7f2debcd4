#!/bin/bash
# SDC comparison on a written func SDC whose cancellation outputs have 1 ps more delay: it must fail
set -u
written=${1:?name the written func SDC}
folder=${CASES:?name the folder for the bad inputs in CASES}/check_sdc
bad=$folder/imc_h16_func.sdc
rm -rf $folder
mkdir -p $folder

echo "case: raising the cancellation outputs' maximum delay from 1355 to 1356 ps in a copy of $written"
sed 's/-max 1355 \$cancellation$/-max 1356 $cancellation/' $written > $bad || exit 1
changed=$(diff $written $bad | grep -c '^>')
if [ "$changed" -ne 1 ]; then
    echo "case: FAIL, $changed lines changed where one was meant"
    exit 1
fi

echo "case: timing the routed block at SS under $bad"
CORNER=SS OUT=$folder/timing NETLIST=$NETLIST SPEF=$SPEF SDC=$bad \
    $CHECKER -threads ${THREADS:-4} scripts/sdc_timing.tcl 2>&1 | grep --line-buffered '^sdc:'
python3 scripts/compare_sdc.py "changed func SS" $SOURCED $folder/timing 2>&1 | tee $folder/compare.log
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] && grep -q "FAIL changed func SS, .*constraints that the timer holds differ" $folder/compare.log; then
    echo "case: pass, the comparison refused the changed delay"
    exit 0
fi
echo "case: FAIL, the comparison exited $status on the changed delay"
exit 1
