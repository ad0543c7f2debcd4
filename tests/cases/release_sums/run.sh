#!/bin/bash
# Release check on four changed inputs, which it must refuse, and on changed GDS dates alone, which it must accept
set -u
record=${1:-runs/release_1_0.rst}
build=${2:-build/imc}
folder=${CASES:?name the folder for the bad inputs in CASES}/release_sums
rm -rf $folder
mkdir -p $folder
status=0

# Make a build folder of links to the build's files, but for the one to be changed
linked() {
    mkdir -p $folder/$1
    for file in 6_final.v 6_final.spef 6_final.gds; do
        [ $file = "${2:-}" ] || ln -s $(realpath $build/$file) $folder/$1/$file || exit 1
    done
}

# Run the check and expect it to refuse with the message, or to pass
expect() {
    local what=$1 dir=$2 message=$3 used=${4:-$record}
    python3 scripts/release_sums.py check $used $dir 2>&1 | grep -v "^release: hashing" | tee $dir.log
    local result=${PIPESTATUS[0]}
    if [ "$message" = pass ] && [ $result -eq 0 ] && grep -q "^release: pass, " $dir.log; then
        echo "case: pass, the check accepted $what"
    elif [ "$message" != pass ] && [ $result -ne 0 ] && grep -qF -- "$message" $dir.log; then
        echo "case: pass, the check refused $what"
    else
        echo "case: FAIL, the check exited $result on $what"
        status=1
    fi
}

# Report whether a copy differs from its source in exactly one byte
one_byte() {
    local changed=$(cmp -l $1 $2 | wc -l)
    echo "case: $changed byte differs, sizes $(stat -c %s $1) and $(stat -c %s $2)"
    [ $changed -eq 1 ] && [ $(stat -c %s $1) -eq $(stat -c %s $2) ]
}

# Resize the first aclk delay buffer, a one-byte change of the netlist, from x2
# to x3, or from any other size to x2. Only the sums judge the copy, so the new
# name need not be a cell of the kit (x4f becomes x2f).
linked netlist 6_final.v
cell=$(grep -m 1 -oE '^ BUFx[0-9]f?_ASAP7_75t_(R|SL|L) clk_delay_aclk_0 ' $build/6_final.v | awk '{print $1}')
[ -n "$cell" ] || { echo "case: FAIL, no clk_delay_aclk_0 in $build/6_final.v"; exit 1; }
size=${cell:4:1}
resized=${cell:0:4}$([ "$size" = 2 ] && echo 3 || echo 2)${cell:5}
echo "case: resizing clk_delay_aclk_0 from $cell to $resized in a copy of $build/6_final.v"
sed "0,/^ $cell clk_delay_aclk_0 /s// $resized clk_delay_aclk_0 /" \
    $build/6_final.v > $folder/netlist/6_final.v || exit 1
one_byte $build/6_final.v $folder/netlist/6_final.v || exit 1
expect "the resized delay buffer" $folder/netlist "FAIL 6_final.v, SHA-256"

# Move the first vertex of the first polygon by one database unit
linked vertex 6_final.gds
echo "case: moving the first vertex of the first XY record in a copy of $build/6_final.gds"
cp $build/6_final.gds $folder/vertex/6_final.gds || exit 1
python3 - $folder/vertex/6_final.gds <<'PYTHON' || exit 1
import sys
with open(sys.argv[1], "r+b") as stream:
    head = stream.read(1 << 16)
    position = 0
    while head[position + 2:position + 4] != b"\x10\x03":
        position += head[position] << 8 | head[position + 1]
    stream.seek(position + 7)
    stream.write(bytes([head[position + 7] ^ 1]))
print("case: XY record at byte %d" % position)
PYTHON
one_byte $build/6_final.gds $folder/vertex/6_final.gds || exit 1
expect "the moved vertex" $folder/vertex "FAIL 6_final.gds with dates zeroed, SHA-256"

# Change the dates of the library and of its first structure alone
linked dates 6_final.gds
echo "case: setting the BGNLIB and first BGNSTR dates to 2001 in a copy of $build/6_final.gds"
cp $build/6_final.gds $folder/dates/6_final.gds || exit 1
python3 - $folder/dates/6_final.gds <<'PYTHON' || exit 1
import struct
import sys
date = struct.pack(">12h", 2001, 1, 2, 3, 4, 5, 2001, 1, 2, 3, 4, 5)
with open(sys.argv[1], "r+b") as stream:
    head = stream.read(1 << 16)
    position = 0
    for record in (b"\x01\x02", b"\x05\x02"):
        while head[position + 2:position + 4] != record:
            position += head[position] << 8 | head[position + 1]
        stream.seek(position + 4)
        stream.write(date)
        print("case: dates of record 0x%s at byte %d" % (record.hex(), position))
PYTHON
if cmp -s $build/6_final.gds $folder/dates/6_final.gds; then
    echo "case: FAIL, the dated copy equals $build/6_final.gds"
    exit 1
fi
expect "the changed dates" $folder/dates pass

# Cut the stream short by 4 kB
linked cut 6_final.gds
echo "case: cutting the last 4096 bytes from a copy of $build/6_final.gds"
head -c -4096 $build/6_final.gds > $folder/cut/6_final.gds || exit 1
expect "the cut stream" $folder/cut "without ENDLIB"

# Drop the GDS row from a copy of the record
linked record
echo "case: removing the 6_final.gds row from the date-free table of a copy of $record"
python3 - $record $folder/record.rst <<'PYTHON' || exit 1
import sys
lines = open(sys.argv[1]).read().split("\n")
start = lines.index("     - SHA-256 with dates zeroed")
row = start + lines[start:].index("   * - 6_final.gds")
open(sys.argv[2], "w").write("\n".join(lines[:row] + lines[row + 3:]))
PYTHON
expect "the record without a GDS row" $folder/record "FAIL 6_final.gds with dates zeroed, no row" $folder/record.rst

rm -f $folder/vertex/6_final.gds $folder/dates/6_final.gds $folder/cut/6_final.gds
exit $status
