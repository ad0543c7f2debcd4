#!/bin/bash
# Scan shift of a netlist with one flop's scan enable tied low: it must find mismatches
set -u
folder=${CASES:?name the folder for the bad inputs in CASES}/sim_scan
bad=$folder/se_low.v
mkdir -p $folder
echo "case: tying SE low on the thousandth scan flop of $NETLIST"
python3 - $NETLIST $bad <<'PYTHON' || exit 1
import re
import sys
text = open(sys.argv[1]).read()
matches = list(re.finditer(r"\bSDF\w+\s+\S+\s*\((?:[^;])*?\.SE\(([^()]+)\)", text))
if len(matches) < 1000:
    sys.exit("case: too few scan flops")
match = matches[999]
start, end = match.span(1)
print("case: %s" % match.group(0).split("(")[0].split()[1])
open(sys.argv[2], "w").write(text[:start] + "1'b0" + text[end:])
PYTHON
python3 scripts/scan_chains.py $bad $folder/chains.svh || exit 1
echo "case: shifting through $bad"
$SIMULATE_NETLIST scan_tb +incdir+$folder scripts/sim_scan_tb.sv $bad $CELLS $MODELS 2>&1 | grep "^scan:\|FAIL" | tail -12 | tee $bad.log
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] && grep -q "scan: FAIL" $bad.log; then
    echo "case: pass, the shift refused the tied scan enable"
    exit 0
fi
echo "case: FAIL, the shift exited $status on the tied scan enable"
exit 1
