#!/bin/bash
# ECO layout checks on a resized start cell, a moved start cell and a changed clock wire: each must fail
set -u
work=${CASES:?name the folder for the bad inputs in CASES}/eco_frozen
start=${ECO_START:-build/imc/6_final}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
export THREADS=${THREADS:-8}
mkdir -p $work
status=0

# Report whether a run failed with the expected message
expect() {
    local what=$1 result=$2 log=$3 message=$4
    if [ $result -ne 0 ] && grep -qF -- "$message" $log; then
        echo "case: pass, $what was refused (exit $result)"
    else
        echo "case: FAIL, $what was not refused (exit $result)"
        status=1
    fi
}

# Take the router command from the tool settings
router=$(make -s --no-print-directory -f tools/tools.mk --eval 'print: ; @echo $(ROUTER)' print)

# Place the ECO with an address register that the decode reads resized
cell='u_axi.reg_addr[3]$_DFFE_PP_'
echo 'u_training.u_control.reg_rdata[0]$_DFF_P_' > $work/registers.txt
echo "case: placing the ECO on $start with $cell resized to SDFHx2"
BUILD_DIR=$work FLOW_SDC=constraints/imc_flow.sdc ECO_START=$start ECO_REGISTERS=$work/registers.txt \
    ECO_TEST_RESIZE="$cell SDFHx2_ASAP7_75t_R" $router eco/eco_layout.tcl > $work/eco_layout.log 2>&1
result=$?
grep -E "^(eco: [0-9]|eco: test|eco: FAIL|Error)" $work/eco_layout.log
expect "the resized start cell" $result $work/eco_layout.log \
    'eco: FAIL, start cell u_axi.reg_addr\[3\]$_DFFE_PP_ changed master from SDFHx1_ASAP7_75t_R to SDFHx2_ASAP7_75t_R'

# Move the same cell by one site in a copy of the start layout
echo "case: comparing $start.def with a copy where $cell sits one site to the right"
awk '/^    - u_axi\.reg_addr\\\[3\\\]\$_DFFE_PP_ / { $7 = $7 + 54 ; $0 = "    " $0 } { print }' \
    $start.def > $work/moved.def
: > $work/no_nets.txt
python3 eco/held_wires.py compare $start.def $work/moved.def $work/no_nets.txt routed > $work/moved.log 2>&1
result=$?
grep "eco: FAIL" $work/moved.log
expect "the moved start cell" $result $work/moved.log 'eco: FAIL, start cell u_axi.reg_addr\[3\]$_DFFE_PP_ moved from'

# Drop one wire of the first routed clock net in another copy
net=$(awk '/^    - .* \+ USE CLOCK$/ { name = $2 ; next } name != "" && /^      \+ ROUTED/ { print name ; exit } { name = "" }' $start.def)
echo "case: comparing $start.def with a copy where clock net $net lost one wire"
awk -v net="$net" '$1 == "-" { inside = ($2 == net) ; count = 0 } inside && $1 == "NEW" && ++count == 1 { next } { print }' \
    $start.def > $work/rewired.def
python3 eco/held_wires.py compare $start.def $work/rewired.def $work/no_nets.txt routed > $work/rewired.log 2>&1
result=$?
grep "eco: FAIL" $work/rewired.log
expect "the changed clock wire" $result $work/rewired.log "eco: FAIL, net $net differs from the start but is not a changed net"
rm -f $work/moved.def $work/rewired.def
exit $status
