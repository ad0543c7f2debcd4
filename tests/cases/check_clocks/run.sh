#!/bin/bash
# Clock check on a clk_pll source 200 ps late: it must fail on insertion
set -u
log=build/flow2/cases/check_clocks.log
mkdir -p $(dirname $log)
echo "case: clock check at SS with tests/cases/check_clocks/late_source.sdc"
CORNER=SS SDC=tests/cases/check_clocks/late_source.sdc openroad -no_splash -exit -threads ${THREADS:-8} \
    scripts/check_clocks.tcl 2>&1 | grep --line-buffered -E "^(clocks|read):" | tee $log
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] && grep -q "FAIL insertion clk_pll" $log; then
    echo "case: pass, the check refused the late clock"
    exit 0
fi
echo "case: FAIL, the check exited $status on the late clock"
exit 1
