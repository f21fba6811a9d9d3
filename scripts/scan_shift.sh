#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh
# Shift-mode flush of every scan chain in Icarus
# ----------------------------------------------------------------------
# usage: scan_shift.sh
# SCAN_DB overrides the database, SCAN_NETLIST the simulated netlist and
# SCAN_DIR the output folder (default BUILD/scan).
set -uo pipefail

build=${BUILD:-build}
out=${SCAN_DIR:-$build/scan}
time_limit=${SCAN_TIME_LIMIT:-600}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$out"

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

# ----------------------------------------------------------------------
# Database of the latest stage
# ----------------------------------------------------------------------
# A later stage counts only if it was built on the present result of the
# stage before it, so a routed database left from an older placement is
# never taken.
built_on() {
    local stage=$1 previous=$2
    [ -f "$build/$stage/inputs.sha256" ] && [ -f "$build/$previous/inputs.sha256" ] &&
        [ "$(head -n 1 "$build/$stage/inputs.txt")" = "previous $(cat "$build/$previous/inputs.sha256")" ]
}

if [ -n "${SCAN_DB:-}" ]; then
    db=$SCAN_DB
else
    db=$build/place/3_place.odb
    if built_on cts place && [ -f "$build/cts/4_cts.odb" ]; then
        db=$build/cts/4_cts.odb
        if built_on global_route cts && built_on route global_route && [ -f "$build/route/5_route.odb" ]; then
            db=$build/route/5_route.odb
            # the final stage follows route_repair, route_clean, route_fix,
            # route_trim and route_edit (Makefile)
            if built_on route_repair route && built_on route_clean route_repair &&
                built_on route_fix route_clean && built_on route_trim route_fix &&
                built_on route_edit route_trim &&
                built_on final route_edit && [ -f "$build/final/6_final.odb" ]; then
                db=$build/final/6_final.odb
            fi
        fi
    fi
fi
echo "scan_shift: $db"
[ -f "$db" ] || fail "no database at $db"
[ -f "$cells/sky130_fd_sc_hd.v" ] || fail "no cell models under $cells"
started=$SECONDS

# ----------------------------------------------------------------------
# Netlist and expected lengths
# ----------------------------------------------------------------------
rm -f "$out/shimoda_ade.v" "$out/chains.txt" "$out/scan_shift.vvp" "$out/scan_shift.log"
SCAN_DB=$db SCAN_DIR=$out timeout "$time_limit" \
    openroad -threads 1 -exit -no_splash scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 ||
    fail "netlist not written, see $out/netlist.log"
[ -s "$out/shimoda_ade.v" ] && [ -s "$out/chains.txt" ] || fail "netlist or chain lengths missing, see $out/netlist.log"
grep 'FLW-0994' "$out/netlist.log"

netlist=${SCAN_NETLIST:-$out/shimoda_ade.v}
[ -f "$netlist" ] || fail "no netlist at $netlist"
chains=$(wc -l < "$out/chains.txt")

# ----------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------
# Flops and latches are given 1 ns and every other cell no delay. At #0,
# Icarus let a flop's Q change before the deeper branches of the clock
# tree had delivered the same edge, and on the CTS netlist every core
# chain read 50 to 90 flops short.
timeout "$time_limit" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$out/scan_shift.vvp" \
    tests/scan/scan_shift_tb.sv "$netlist" tests/xprop/sram_model.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" > "$out/iverilog.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after $time_limit s"
[ $status -eq 0 ] || { tail -n 20 "$out/iverilog.log"; fail "compile error, see $out/iverilog.log"; }
echo "scan_shift: compiled in $((SECONDS - started)) s"

# ----------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------
timeout "$time_limit" vvp -n "$out/scan_shift.vvp" +lengths="$out/chains.txt" > "$out/scan_shift.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |clocks$' "$out/scan_shift.log"
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "simulation exit $status, see $out/scan_shift.log"
echo "scan_shift: done in $((SECONDS - started)) s"

# The verdict must come last, before the $finish note, and every chain
# needs a PASS line of its own.
passes=$(grep -c '^PASS chain ' "$out/scan_shift.log")
tail -n 2 "$out/scan_shift.log" | grep -q '^SCAN SHIFT PASS$' && [ "$passes" -eq "$chains" ] ||
    fail "$passes of $chains chains pass"
echo "SCAN SHIFT PASS: $chains chains"
