#!/bin/bash
# Utilization check on two bad layouts: every RVT cell made SLVT, which it must
# refuse on the SLVT share, and the top 2% of the rows removed, which raises the
# utilization of a layout in the window to 62.8 to 63.8% and must be refused
set -u
routed=${DEF:-build/imc/6_final.def}
cases=${CASES:?name the folder for the bad inputs in CASES}
mkdir -p $cases

# Run the check on a bad layout and require the named failure
refused() {
    local bad=$1 rule=$2
    echo "case: running the check on $bad"
    DEF=$bad openroad -no_splash -exit scripts/check_utilization.tcl 2>&1 | grep "^utilization:" | tee $bad.log
    local status=${PIPESTATUS[0]}
    if [ $status -ne 0 ] && grep -q "FAIL $rule" $bad.log; then
        echo "case: pass, the check refused $bad on $rule"
        return 0
    fi
    echo "case: FAIL, the check exited $status on $bad without refusing $rule"
    return 1
}

status=0

# Every RVT cell made SLVT
slvt=$cases/all_slvt.def
echo "case: making every RVT cell of $routed SLVT"
sed -E 's/(- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)R /\1SL /' $routed > $slvt || exit 1
refused $slvt slvt || status=1

# Top 2% of the rows removed
trimmed=$cases/rows_trimmed.def
echo "case: removing the top 2% of the rows of $routed"
python3 - $routed $trimmed <<'PY' || exit 1
import math, sys
lines = open(sys.argv[1]).readlines()
rows = [(int(line.split()[4]), i) for i, line in enumerate(lines) if line.startswith("ROW ")]
if not rows:
    sys.exit("case: no ROW line in " + sys.argv[1])
heights = sorted({y for y, _ in rows}, reverse=True)
drop = set(heights[:math.ceil(0.02 * len(heights))])
kept = [line for i, line in enumerate(lines) if not (line.startswith("ROW ") and int(line.split()[4]) in drop)]
open(sys.argv[2], "w").writelines(kept)
print(f"case: removed {len(drop)} of {len(heights)} row heights")
PY
refused $trimmed utilization || status=1

exit $status
