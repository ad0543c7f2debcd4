#!/usr/bin/env bash
# make signoff: every release from a clean build
#
# Release by release, in order 1.0, 1.1 (the ECO on the 1.0 layout), 1.1.1
# (the 1.1 layout under corrected functional constraints), 1.1.2, 1.2, 1.3
# and 1.3.1: the layout to GDS and the hand-off views, the rebuilt netlist,
# SPEF and GDS against the release record, and the sign-off command once. The
# own checks, the model check and their failing cases of each release run in the
# background beside the next release's build and sign-off, each into a log of
# its own that is printed when they end, so that only one sign-off runs at a
# time. Every part runs, and any failure fails. The ECO is not applied to a
# rebuilt 1.0 that differs from its record, since the 1.1 frozen check would
# compare with it.
set -u
set -o pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
# Threads of the checks beside a sign-off run, so that both fill the cores
CHECK_THREADS=${CHECK_THREADS:-7}
LOGS=build/signoff
status=0

# The whole sign-off of one configuration, which must end in SIGNOFF PASS
whole_signoff() {
    local name=$1
    signoff run "signoff/$name.toml" --out "$LOGS/$name" -j "$THREADS" 2>&1 | tee "$LOGS/$name.log" || return 1
    grep -q '^SIGNOFF PASS' "$LOGS/$name.log"
}

# Checks in the background into LOGS/checks_NAME.log; end_checks waits for them
start_checks() {
    local name=$1
    shift
    echo "signoff: $name checks start in the background: $*"
    "$@" THREADS="$CHECK_THREADS" > "$LOGS/checks_$name.log" 2>&1 &
    checks_pid=$!
    checks_name=$name
}

end_checks() {
    [ -n "${checks_pid:-}" ] || return 0
    local result=0
    wait "$checks_pid" || result=$?
    echo "signoff: $checks_name checks, $LOGS/checks_$checks_name.log:"
    cat "$LOGS/checks_$checks_name.log"
    echo "signoff: $checks_name checks ended with exit status $result"
    [ $result -eq 0 ] || status=1
    checks_pid=
}

rm -rf build/imc build/imc_1_1 build/imc_1_1_1 build/imc_1_1_2 build/imc_h16 build/imc_h16_1_3 build/imc_h16_1_3_1 "$LOGS"
mkdir -p "$LOGS"

# Release 1.0
make views || exit 1
released=1
make release-check RELEASE=1_0 RELEASE_BUILD=build/imc || { status=1; released=0; }
whole_signoff imc || status=1
start_checks 1_0 make -k own-checks own-cases check-models check-models-case release-check-case MODELS_STAGE=

# Release 1.1, the ECO on the 1.0 layout
if [ $released -eq 0 ]; then
    echo "signoff: FAIL, the rebuilt 1.0 differs from its release record, so the 1.1 ECO is not applied to it"
else
    make eco-views || status=1
    make release-check RELEASE=1_1 RELEASE_BUILD=build/imc_1_1 || status=1
    whole_signoff imc_1_1 || status=1
fi
end_checks
[ $released -eq 0 ] || start_checks 1_1 make -k eco-own-checks eco-timing eco-frozen-case eco-lef eco-lef-case

# Release 1.1.1, whose ECO stage times the 1.1 layout under its constraints
if [ $released -eq 1 ]; then
    make erratum-views || status=1
    make erratum-release-check || status=1
    whole_signoff imc_1_1_1 || status=1
fi
end_checks
[ $released -eq 0 ] || start_checks 1_1_1 make -k erratum-own-checks erratum-own-cases E111_MODELS_STAGE=

# Release 1.1.2, a new layout of 1.1.1 with the AXI port closed under rst_n,
# whose frozen check and pin order check compare with the 1.0 layout
make 1_1_2-views || status=1
make 1_1_2-release-check || status=1
whole_signoff imc_1_1_2 || status=1
end_checks
start_checks 1_1_2 make -k 1_1_2-own-checks 1_1_2-own-cases I112_MODELS_STAGE=

# Release 1.2, the 16-lane block
make h16-views || status=1
make h16-release-check || status=1
whole_signoff imc_h16 || status=1
end_checks
start_checks 1_2 make -k h16-own-checks h16-own-cases H16_MODELS_STAGE=

# Release 1.3, the 16-lane block with gated macro clocks, whose frozen check
# and pin order check compare with the 1.2 layout
make h16_1_3-views || status=1
make h16_1_3-release-check || status=1
whole_signoff imc_h16_1_3 || status=1
end_checks
start_checks 1_3 make -k h16_1_3-own-checks h16_1_3-own-cases h16_1_3-lef h16_1_3-lef-case h16_1_3-port-lag \
    h16_1_3-port-lag-case H13_MODELS_STAGE=

# Release 1.3.1, a new layout of 1.3 with the AXI port closed under rst_n
make h16_1_3_1-views || status=1
make h16_1_3_1-release-check || status=1
whole_signoff imc_h16_1_3_1 || status=1
end_checks
make -k h16_1_3_1-own-checks h16_1_3_1-own-cases h16_1_3_1-lef h16_1_3_1-lef-case h16_1_3_1-port-lag \
    h16_1_3_1-port-lag-case H13_MODELS_STAGE= THREADS="$THREADS" \
    || status=1

echo "signoff: make signoff ends with exit status $status"
exit $status
