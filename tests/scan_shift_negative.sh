#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift_negative.sh
# The shift simulation must fail on broken chains
# ----------------------------------------------------------------------
# The unchanged netlist must pass. Each broken copy must fail on its own
# chain with the stated reason, while the other chains still pass.
set -uo pipefail

build=${BUILD:-build}
scratch=$build/scan/negative
mkdir -p "$scratch"
passed=0
failed=0

result() {
    if [ "$1" -eq 0 ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2, see $3"
        failed=$((failed + 1))
    fi
}

# ----------------------------------------------------------------------
# Unchanged netlist
# ----------------------------------------------------------------------
SCAN_DIR=$scratch/unchanged scripts/scan_shift.sh > "$scratch/unchanged.log" 2>&1
result $? "unchanged netlist passes" "$scratch/unchanged.log"

netlist=$scratch/unchanged/shimoda_ade.v
if [ ! -s "$netlist" ] || [ ! -s "$scratch/unchanged/chains.txt" ]; then
    echo "FAIL no netlist written, see $scratch/unchanged.log"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi
chains=$(wc -l < "$scratch/unchanged/chains.txt")

# ----------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------
# A broken run passes this test on a non-zero exit, the expected FAIL
# line for its chain and a PASS line for every other chain.
expect_fail() {
    local name=$1 reason=$2 log=$3 status=$4
    local others
    others=$(grep -c '^PASS chain ' "$log")
    if [ "$status" -ne 0 ] && grep -q "^FAIL chain $reason" "$log" && [ "$others" -eq $((chains - 1)) ]; then
        echo "PASS $name: $(grep "^FAIL chain" "$log")"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, $others other chains pass, no 'FAIL chain $reason' in $log"
        failed=$((failed + 1))
    fi
}

# Scan input of chain 5 cut
if python3 tests/scan/break_chain.py cut 5 "$netlist" "$scratch/cut.v"; then
    SCAN_DIR=$scratch/cut SCAN_NETLIST=$scratch/cut.v scripts/scan_shift.sh > "$scratch/cut.log" 2>&1
    expect_fail "chain 5 cut" "5 core_clk does not give the pattern back" "$scratch/cut.log" $?
else
    echo "FAIL could not cut chain 5"
    failed=$((failed + 1))
fi

# One flop of chain 3 bypassed
length=$(awk '$1 == 3 {print $2}' "$scratch/unchanged/chains.txt")
if python3 tests/scan/break_chain.py skip 3 "$netlist" "$scratch/skip.v"; then
    SCAN_DIR=$scratch/skip SCAN_NETLIST=$scratch/skip.v scripts/scan_shift.sh > "$scratch/skip.log" 2>&1
    expect_fail "chain 3 one flop short" "3 core_clk gives the pattern back after $((length - 1)) clocks" \
        "$scratch/skip.log" $?
else
    echo "FAIL could not shorten chain 3"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
