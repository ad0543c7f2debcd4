#!/bin/bash
# Utilization check on a layout with every RVT cell made SLVT: it must fail on the SLVT share
set -u
routed=${DEF:-build/imc/6_final.def}
bad=${CASES:?name the folder for the bad inputs in CASES}/all_slvt.def
mkdir -p $(dirname $bad)
echo "case: making every RVT cell of $routed SLVT"
sed -E 's/(- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $routed > $bad || exit 1
echo "case: running the check on $bad"
DEF=$bad openroad -no_splash -exit scripts/check_utilization.tcl 2>&1 | grep "^utilization:" | tee $bad.log
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] && grep -q "FAIL slvt" $bad.log; then
    echo "case: pass, the check refused the SLVT layout"
    exit 0
fi
echo "case: FAIL, the check exited $status on the SLVT layout"
exit 1
