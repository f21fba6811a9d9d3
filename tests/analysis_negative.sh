#!/usr/bin/env bash
# ----------------------------------------------------------------------
# analysis_negative.sh
# The routing-capacity analysis scripts must fail on bad input
# ----------------------------------------------------------------------
# scripts/congestion_bands.py reads a two-cell report and must sum it,
# and must fail on a report with an unreadable cell and on an empty one.
# scripts/cut_crossings.tcl and scripts/capacity_route.tcl must fail
# without their database or settings. scripts/cut_buses.py must group a
# small dump by bus, and fail on an unparsed line, on an empty dump, on a
# cut over its band's budget and on a budget for a band with no cut.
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

cat > "$scratch/good.dump" <<'DUMP'
CORE 0 0 400 300
MACRO u_acc0.u_macro 100 100 200 200
MACRO u_coef0.u_macro 100 0 200 50
I u_a.first$_DFF_P_ 50 250 sky130_fd_sc_hd__dfxtp_1
I _1_ 150 250 sky130_fd_sc_hd__buf_2
I u_b.second$_DFF_P_ 350 250 sky130_fd_sc_hd__dfxtp_1
N n1 SIGNAL u_a.first$_DFF_P_:Q:1 _1_:A:0
N n2 SIGNAL _1_:X:1 u_b.second$_DFF_P_:D:0
DUMP
sed 's/^N n2 /X n2 /' "$scratch/good.dump" > "$scratch/bad.dump"
: > "$scratch/empty.dump"
expect buses_good pass python3 scripts/cut_buses.py "$scratch/good.dump" --step 100
if ! grep -q "^north band, x = 100 um: 1 nets, 1 of them buses" "$scratch/buses_good.log" \
   || ! grep -q "1  u_a.first -> u_b.second" "$scratch/buses_good.log"; then
    echo "FAIL buses_good: wrong grouping, see $scratch/buses_good.log"
    failed=$((failed + 1))
fi
expect buses_within pass python3 scripts/cut_buses.py "$scratch/good.dump" --step 100 --budget north=1
expect buses_over fail python3 scripts/cut_buses.py "$scratch/good.dump" --step 100 --budget north=0
expect buses_no_band fail python3 scripts/cut_buses.py "$scratch/good.dump" --step 100 --budget middle=5
expect buses_unparsed fail python3 scripts/cut_buses.py "$scratch/bad.dump"
expect buses_empty fail python3 scripts/cut_buses.py "$scratch/empty.dump"

echo "analysis_negative: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
