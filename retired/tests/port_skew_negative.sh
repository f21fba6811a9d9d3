#!/usr/bin/env bash
# ----------------------------------------------------------------------
# port_skew_negative.sh
# The clock edits stop when an instance that they name is missing
# ----------------------------------------------------------------------
# eco/port_skew.tcl is run (tests/port_skew_run.tcl) on the route_trim
# stage's result, in which delaybuf_101_core_clk is already taken out:
# the script must stop with "no instance delaybuf_101_core_clk" before
# any edit.
set -uo pipefail

build=${BUILD:-build}
input=$build/route_trim/5_route.odb
work=$build/route_trim/port_skew_negative
rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$input" ]; then
    echo "WRONG port_skew: no $input (run make route-trim first)"
    exit 1
fi

PORT_SKEW_DB=$input PORT_SKEW_SDC=$build/orfs/results/sky130hd/shimoda_ade/base/5_route.sdc \
    openroad -threads 1 -exit -no_splash tests/port_skew_run.tcl > "$work/run.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q 'port_skew.tcl: no instance delaybuf_101_core_clk' "$work/run.log" \
        && grep -q '^port_skew: input, ' "$work/run.log" && ! grep -q 'taken out' "$work/run.log"; then
    echo "ok    port_skew on a tree without delaybuf_101_core_clk: exit $code, $(grep -o 'port_skew.tcl: no instance.*' "$work/run.log" | head -n 1)"
    exit 0
fi
echo "WRONG port_skew on a tree without delaybuf_101_core_clk: exit $code, expected a stop before any edit"
tail -n 20 "$work/run.log"
exit 1
