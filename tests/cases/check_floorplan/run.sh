#!/bin/bash
# Floorplan check on a flipped macro: the check must fail on orientation
set -u
placed=${1:-build/imc/3_place.def}
bad=${CASES:?name the folder for the bad inputs in CASES}/flipped.def
mkdir -p $(dirname $bad)
echo "case: flipping a weight macro of $placed"
DEF=$placed BAD_DEF=$bad openroad -no_splash -exit tests/cases/check_floorplan/flipped_macro.tcl > /dev/null || exit 1
echo "case: running the check on $bad"
DEF=$bad openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep "^check:" | tee $bad.log
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] && grep -q "FAIL orientation" $bad.log; then
    echo "case: pass, the check refused the flipped macro"
    exit 0
fi
echo "case: FAIL, the check exited $status on the flipped macro"
exit 1
