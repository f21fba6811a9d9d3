#!/usr/bin/env bash
# ----------------------------------------------------------------------
# analysis_negative.sh
# The routing-capacity analysis scripts must fail on bad input
# ----------------------------------------------------------------------
# scripts/congestion_bands.py reads a two-cell report and must sum it,
# and must fail on a report with an unreadable cell and on an empty one.
# scripts/cut_crossings.tcl and scripts/capacity_route.tcl must fail
# without their database or settings.
set -uo pipefail

build=${BUILD:-build}
scratch=$build/tests/analysis
mkdir -p "$scratch"
passed=0
failed=0

expect() {
    local name=$1 want=$2
    shift 2
    "$@" > "$scratch/$name.log" 2>&1
    local status=$?
    if { [ "$want" = pass ] && [ "$status" -eq 0 ]; } || { [ "$want" = fail ] && [ "$status" -ne 0 ]; }; then
        echo "PASS $name (exit $status)"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, expected to $want, see $scratch/$name.log"
        failed=$((failed + 1))
    fi
}

cat > "$scratch/good.rpt" <<'REPORT'
violation type: Horizontal congestion
	srcs: net:a net:b
	comment: capacity:15 usage:17 overflow:2
	bbox = (1559.4000, 648.6000) - (1566.3000, 655.5000) on Layer -
violation type: Vertical congestion
	srcs: net:c
	comment: capacity:0 usage:1 overflow:1
	bbox = (386.4000, 917.7000) - (393.3000, 924.6000) on Layer -
REPORT
sed 's/usage:1 overflow:1/usage:1 overflow:x/' "$scratch/good.rpt" > "$scratch/bad.rpt"
: > "$scratch/empty.rpt"

expect bands_good pass python3 scripts/congestion_bands.py "$scratch/good.rpt"
if ! grep -q "^2 overflowing cells, overflow 3, 1 of them over a macro" "$scratch/bands_good.log"; then
    echo "FAIL bands_good: wrong sums, see $scratch/bands_good.log"
    failed=$((failed + 1))
fi
expect bands_unreadable fail python3 scripts/congestion_bands.py "$scratch/bad.rpt"
expect bands_empty fail python3 scripts/congestion_bands.py "$scratch/empty.rpt"
expect cut_no_database fail env CUT_DB="$scratch/missing.odb" openroad -threads 1 -exit -no_splash scripts/cut_crossings.tcl
expect cut_unset fail env -u CUT_DB openroad -threads 1 -exit -no_splash scripts/cut_crossings.tcl
expect capacity_unset fail env -u CAP_DB openroad -threads 1 -exit -no_splash scripts/capacity_route.tcl

echo "analysis_negative: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
