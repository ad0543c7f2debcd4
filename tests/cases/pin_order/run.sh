#!/bin/bash
# Pin order check on a layout with two west pins swapped: the check must fail
set -u
reference=${1:-build/imc/6_final.def}
bad=${CASES:?name the folder for the bad inputs in CASES}/pin_order/swapped.def
mkdir -p $(dirname $bad)
echo "case: the reference against itself"
python3 scripts/compare_pin_order.py $reference $reference > /dev/null || exit 1
echo "case: pass, the reference equals itself"

# Swap the places of clk_pll and rst_n
echo "case: swapping clk_pll and rst_n in $bad"
python3 - $reference $bad <<'PY' || exit 1
import re, sys
text = open(sys.argv[1]).read()
places = {}
for name in ("clk_pll", "rst_n"):
    found = re.search(r"\n    - %s \+ NET.*?\+ (?:PLACED|FIXED) \( (-?\d+ -?\d+) \)" % name, text, re.S)
    places[name] = found
a, b = places["clk_pll"], places["rst_n"]
first, second = sorted((a, b), key=lambda m: m.start(1))
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)]
        + first.group(1) + text[second.end(1):])
open(sys.argv[2], "w").write(text)
PY
python3 scripts/compare_pin_order.py $reference $bad > $bad.log 2>&1
status=$?
cat $bad.log
if [ $status -ne 0 ] && grep -q "FAIL west" $bad.log; then
    echo "case: pass, the check refused the swapped pins"
    exit 0
fi
echo "case: FAIL, the check exited $status on the swapped pins"
exit 1
