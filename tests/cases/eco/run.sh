#!/bin/bash
# ECO stage on tightened clocks, which it must repair, and on stale parasitics, which it must refuse
set -u
routed=${1:-build/imc}
work=${ECO_CASE_DIR:-$routed/cases/eco}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export THREADS=${THREADS:-8}
status=0

# Take a command or hook from the tool settings
setting() {
    make -s --no-print-directory -f tools/tools.mk --eval "print: ; @echo \$($1)" print
}
router=$(setting ROUTER)
hold_hook=$(setting ECO_HOLD_HOOK)

# Run the stage on a copy of the routed layout with the tightened clocks
round() {
    local name=$1 dir=$work/$1
    echo "case: $name round in $dir"
    BUILD_DIR=$dir NETLIST=$routed/1_synth.v FLOW_SDC=tests/cases/eco/tight.sdc ECO_HOLD_HOOK=$hold_hook \
        $router flow/eco.tcl > $dir/eco.log 2>&1
    local result=$?
    grep -E "eco: " $dir/eco.log
    return $result
}

# Count the cells that a round added and resized
changed_cells() {
    grep -E "^eco: cells (added|resized) [0-9]+" $1 | awk '{sum += $4} END {print sum + 0}'
}

# Tightened clocks: the stage must repair every miss and route clean
mkdir -p $work/tight
echo "case: copying the routed layout of $routed"
cp $routed/5_route.odb $routed/5_route.spef $work/tight/ || exit 1
start=$SECONDS
round tight
result=$?
log=$work/tight/eco.log
cells=$(changed_cells $log)
echo "case: tight round exited $result in $((SECONDS - start)) s, $cells cells added or resized"
if [ $result -eq 0 ] && grep -q "^eco: pass" $log && [ "$cells" -gt 0 ] \
        && grep -q "router violations 0," $log \
        && [ $(grep -cE "^eco: after, (setup|hold) at (slow|fast): .*, 0 endpoints miss" $log) -eq 4 ]; then
    echo "case: pass, the stage repaired the tightened clocks"
else
    echo "case: FAIL, the stage left misses or violations on the tightened clocks"
    status=1
fi

# Stale parasitics at half the resistance and capacitance hide the setup misses,
# which the stage's own extraction must then find
mkdir -p $work/stale
echo "case: halving the resistance and capacitance units of $routed/5_route.spef"
cp $routed/5_route.odb $work/stale/ || exit 1
sed -e 's/^\*C_UNIT 1 PF$/*C_UNIT 0.5 PF/' -e 's/^\*R_UNIT 1 OHM$/*R_UNIT 0.5 OHM/' \
    $routed/5_route.spef > $work/stale/5_route.spef || exit 1
if [ $(grep -cE '^\*(C_UNIT 0.5 PF|R_UNIT 0.5 OHM)$' $work/stale/5_route.spef) -ne 2 ]; then
    echo "case: FAIL, the units of $routed/5_route.spef are not 1 PF and 1 OHM"
    exit 1
fi
start=$SECONDS
round stale
result=$?
log=$work/stale/eco.log
echo "case: stale round exited $result in $((SECONDS - start)) s"
if [ $result -ne 0 ] && grep -q "eco: FAIL, .*new or worse setup slow misses" $log; then
    echo "case: pass, the stage refused the round on new setup misses"
else
    echo "case: FAIL, the stage did not refuse the round on stale parasitics"
    status=1
fi
exit $status
