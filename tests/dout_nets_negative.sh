#!/usr/bin/env bash
# ----------------------------------------------------------------------
# dout_nets_negative.sh
# The SRAM dout net check must fail on tight limits
# ----------------------------------------------------------------------
# The placed database passes at the specification's limits, and fails
# with a length limit of 5 um and with a load limit of 1 fF.
set -uo pipefail

build=${BUILD:-build}
db=${PLACED_DB:-$build/place/3_place.odb}
scratch=$build/tests/dout_nets
mkdir -p "$scratch"
passed=0
failed=0

run() {
    local name=$1
    shift
    env "$@" PLACED_DB="$db" PLACED_OUT="$scratch/$name" openroad -threads 4 -exit -no_splash scripts/report_placed_timing.tcl \
        > "$scratch/$name.log" 2>&1
}

run unchanged
status=$?
if [ "$status" -eq 0 ] && grep -q "over 150.0 um or 15.0 fF: 0," "$scratch/unchanged.log"; then
    echo "PASS unchanged"
    passed=$((passed + 1))
else
    echo "FAIL unchanged: exit $status, see $scratch/unchanged.log"
    failed=$((failed + 1))
fi

for case in "length DOUT_LENGTH_UM=5" "load DOUT_LOAD_FF=1"; do
    set -- $case
    run "$1" "$2"
    status=$?
    if [ "$status" -ne 0 ] && grep -q " over$" "$scratch/$1.log"; then
        echo "PASS $1 limit"
        passed=$((passed + 1))
    else
        echo "FAIL $1 limit: exit $status, no net over the limit in $scratch/$1.log"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
