#!/bin/bash
# The 1.1.1 ECO stage's failing case: the 1.1 routed database at SS under a copy of the 1.1.1 flow
# constraints whose clk_s least mean is 280 ps instead of 391 ps. The lag then grows from about 59 to
# about 238 ps, more than the cancellation outputs' hold slack, so the stage must list their hold paths
# as failing and exit with a failure.
set -u
start=${E111_START:?name the 1.1 final layout in E111_START}
folder=${CASES:?name the folder for the bad inputs in CASES}/erratum_eco
root=$(pwd)
rm -rf $folder
mkdir -p $folder

echo "case: setting clk_s's least mean in a copy of constraints/imc_1_1_1_lags.sdc from 391 to 280 ps"
sed 's/^set sample_lag \[neighbor_lag clk_s 450 391\]$/set sample_lag [neighbor_lag clk_s 450 280]/' \
    constraints/imc_1_1_1_lags.sdc > $folder/lags.sdc || exit 1
changed=$(diff constraints/imc_1_1_1_lags.sdc $folder/lags.sdc | grep -c '^>')
if [ "$changed" -ne 1 ]; then
    echo "case: FAIL, $changed lines changed where one was meant"
    exit 1
fi
{
    echo "# Failing case of the 1.1.1 ECO stage, written by tests/cases/erratum_eco/run.sh"
    echo "source $root/constraints/imc_flow.sdc"
    echo "source $folder/lags.sdc"
} > $folder/flow.sdc

echo "case: timing $start at SS under $folder/flow.sdc"
CORNER=SS OUT=$folder/SS NETLIST=$start.v SPEF=$start.spef SDC=$folder/flow.sdc \
    $CHECKER -threads ${THREADS:-4} erratum/eco_paths.tcl > $folder/eco_SS.log 2>&1
stage_status=$?
grep '^eco:' $folder/eco_SS.log | grep -v '^eco: FAIL SS hold' 
failing=$(grep -c '^eco: FAIL SS hold .* at cancel_' $folder/eco_SS.log)
echo "case: the stage listed $failing failing hold paths at the cancellation outputs"
if [ $stage_status -ne 0 ] && [ "$failing" -gt 0 ] && grep -q '^eco: FAIL SS, .* hold endpoints fail' $folder/eco_SS.log; then
    echo "case: pass, the stage refused the layout and listed the failing paths"
    exit 0
fi
echo "case: FAIL, the stage exited $stage_status and listed $failing failing cancellation hold paths"
exit 1
