#!/usr/bin/env bash
# Equivalence of the final netlist with the RTL
set -u -o pipefail

netlist=$1
stages=$2
work=$3
shift 3
rtl=("$@")
lib_dir=$PLATFORM_DIR/lib/NLDM
wall=${EQUIV_WALL:-3000}

# Work in the real folder with the inputs one level below, since the checker
# refuses paths through symbolic links and inputs in its working folder
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)
libraries=()
for flavor in LVT RVT SLVT; do
    for group in INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz \
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib; do
        libraries+=("$lib_dir/asap7sc7p5t_$(printf "$group" "$flavor")")
    done
done
for macro in fakeram7_256x32 fakeram_32x46 fakeregfile_32x46 fakeregfile_64x64; do
    libraries+=("$lib_dir/$macro.lib")
done

# Write the reference from the RTL, without the scan outputs
echo "equiv: writing the reference from ${#rtl[@]} RTL files"
lib_args=()
for library in "${libraries[@]}"; do
    lib_args+=(--lib "$library")
done
gatesyn ref --top imc "${lib_args[@]}" --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "${rtl[@]/#/$root/}" || { echo "equiv: FAIL the reference was not written"; exit 1; }
cut -f1 -d' ' "$work/in/findings.txt" | sort | uniq -c | sed 's/^/equiv: finding /'

# Copy the netlist with scan_out made an inner wire, since the RTL drives it low
echo "equiv: copying $netlist without scan_out"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON' || { echo "equiv: FAIL the netlist copy"; exit 1; }
import re
import sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
if "scan_out" not in head:
    sys.exit("no scan_out port in the module header")
head = re.sub(r",\s*scan_out\b", "", head)
rest, count = re.subn(r"\boutput\s+\[7:0\]\s+scan_out\s*;", "wire [7:0] scan_out;", rest, count=1)
if count != 1:
    sys.exit("no scan_out declaration")
open(sys.argv[2], "w").write(head + ");" + rest)
PYTHON
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

# Write the job: functional mode, scan held off, registers paired by name.
# The reference reads some arrays past their end, which gives x, so an x of
# the RTL may take any value.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'imc'
verilog_design2_top: 'imc'
liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk_pll', 'aclk', 'scan_clk']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
ignored_cells: ['TAPCELL_*', 'FILLER*', 'DECAP*']
hints: ['in/stages']
report_json: 'report.json'
log_file: 'equiv.log'
budget_wall_s: $wall
threads: ${THREADS:-8}
JOB

# Run the check; only exit 0 is a proof
echo "equiv: running the check, at most $wall s"
cd "$work"
eqcheck --config job.yaml
status=$?
case $status in
    0) echo "equiv: pass, the netlist equals the RTL" ;;
    1) echo "equiv: FAIL, not equivalent" ;;
    2) echo "equiv: FAIL, no answer within the budget" ;;
    *) echo "equiv: FAIL, the checker exited $status" ;;
esac
[ $status -eq 0 ]
