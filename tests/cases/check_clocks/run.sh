#!/bin/bash
# Clock check on a late clk_pll source, an early aclk source and a late macro
# write clock: each must fail
set -u
log_dir=${CASES:?name the folder for the bad inputs in CASES}
mkdir -p $log_dir
status=0

# Run the check on one SDC and expect the named rule to fail
refuse() {
    local sdc=$1 rule=$2 log=$log_dir/check_clocks_$(basename $1 .sdc).log
    echo "case: clock check at SS with $sdc"
    CORNER=SS SDC=$sdc openroad -no_splash -exit -threads ${THREADS:-8} \
        scripts/check_clocks.tcl 2>&1 | grep --line-buffered -E "^(clocks|read):" | tee $log
    if [ ${PIPESTATUS[0]} -ne 0 ] && grep -qF "FAIL $rule" $log; then
        echo "case: pass, the check refused $sdc on $rule"
    else
        echo "case: FAIL, the check did not refuse $sdc on $rule"
        status=1
    fi
}

refuse tests/cases/check_clocks/late_source.sdc "insertion clk_pll"
refuse tests/cases/check_clocks/early_source.sdc "mean aclk"
refuse tests/cases/check_clocks/late_write_clock.sdc "macro skew g_lane[0].u_lane.u_copy.u_macro/wclk"
exit $status
