#!/bin/bash
# Model check on a func SS model whose s_axi_wdata[12] setup arc is 20 ps shorter: it must fail
set -u
stem=${VIEW_STEM:-imc}
source_dir=$BUILD/model_check/func_SS
folder=$BUILD/model_check/case
model=$folder/${stem}_func_SS.lib
rm -rf $folder
mkdir -p $folder
for file in top.sdc block.tsv bounds.txt; do
    cp $source_dir/$file $folder/ || exit 1
done

echo "case: taking 20 ps off the s_axi_wdata[12] setup arc of $BUILD/views/${stem}_func_SS.lib"
python3 - $BUILD/views/${stem}_func_SS.lib $model <<'PYTHON' || exit 1
import re
import sys
text = open(sys.argv[1]).read()
start = text.index('pin("s_axi_wdata[12]")')
end = text.index("\n    }\n", start)
pin = text[start:end]

def faster(match):
    rows = re.sub(r"-?\d+(\.\d+)?", lambda number: "%g" % (float(number.group(0)) - 20.0), match.group(2))
    return match.group(1) + rows

# Edit only the timing group of the setup check
group_start = pin.index("timing_type : setup_rising")
group_end = pin.find("timing()", group_start)
group_end = len(pin) if group_end < 0 else group_end
group, count = re.subn(r"((?:rise|fall)_constraint\(\w+\) \{\s*values\()([^)]*)", faster, pin[group_start:group_end])
if count == 0:
    sys.exit("case: no setup table at s_axi_wdata[12]")
print("case: %d tables edited" % count)
edited = pin[:group_start] + group + pin[group_end:]
open(sys.argv[2], "w").write(text[:start] + edited + text[end:])
PYTHON

echo "case: timing the top through $model"
CORNER=SS OUT=$folder MODEL=$model LEF=$BUILD/views/$stem.lef \
    $CHECKER -threads ${THREADS:-3} scripts/model_top.tcl 2>&1 | grep --line-buffered '^model:'
python3 scripts/compare_models.py func SS $folder 2>&1 | grep -E '^models: (FAIL|pass)' | tail -4 | tee $folder/compare.log
status=${PIPESTATUS[0]}
if [ $status -ne 0 ] && grep -q "FAIL s_axi_wdata\[12\] setup" $folder/compare.log; then
    echo "case: pass, the check refused the shorter setup arc"
    exit 0
fi
echo "case: FAIL, the check exited $status on the shorter setup arc"
exit 1
