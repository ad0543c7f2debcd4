#!/bin/bash
# Reset simulation of a netlist whose rst_n input is cut: it must find unknown outputs
set -u
bad=${CASES:?name the folder for the bad inputs in CASES}/rst_n_open.v
mkdir -p $(dirname $bad)
echo "case: cutting rst_n from $NETLIST"
sed 's/(rst_n)/(rst_n_open)/' $NETLIST > $bad || exit 1
if ! grep -q "rst_n_open" $bad; then
    echo "case: FAIL, no load of rst_n found in $NETLIST"
    exit 1
fi
echo "case: simulating $bad"
$SIMULATE_NETLIST reset_tb scripts/sim_reset_tb.sv $bad $CELLS $MODELS 2>&1 | grep "^reset:" | tee $bad.log
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] && grep -q "with an unknown control output" $bad.log && ! grep -q "^reset: pass" $bad.log; then
    echo "case: pass, the simulation refused the cut reset"
    exit 0
fi
echo "case: FAIL, the simulation exited $status on the cut reset"
exit 1
