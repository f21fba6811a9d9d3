#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reroute_nets_negative.sh
# The reroute stops when a pin lies outside its guides
# ----------------------------------------------------------------------
# flow/reroute_nets.tcl is run on the route_edit stage's input with the
# sink of a rerouted net moved out of the net's guides
# (tests/reroute_nets_bad_input.tcl): the script must stop with FLW-0822
# and write no database.
set -uo pipefail

build=${BUILD:-build}
input=$build/route_trim/5_route.odb
work=$build/route_edit/reroute_negative
rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$input" ]; then
    echo "WRONG reroute_nets: no $input (run make route-edit first)"
    exit 1
fi

BAD_IN=$input BAD_OUT=$work/bad.odb \
    openroad -threads 1 -exit -no_splash tests/reroute_nets_bad_input.tcl > "$work/bad.log" 2>&1
if [ ! -f "$work/bad.odb" ] || ! grep -q '^BAD_INPUT ' "$work/bad.log"; then
    echo "WRONG reroute_nets: the bad input was not written"
    tail -n 20 "$work/bad.log"
    exit 1
fi
REROUTE_IN=$work/bad.odb REROUTE_OUT=$work/out.odb REROUTE_DRC=$work/drc.rpt \
    openroad -threads 1 -exit -no_splash flow/reroute_nets.tcl > "$work/reroute.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q 'FLW-0822' "$work/reroute.log" && [ ! -f "$work/out.odb" ]; then
    echo "ok    reroute_nets with $(grep '^BAD_INPUT ' "$work/bad.log" | cut -d' ' -f2-): exit $code, $(grep 'FLW-0822' "$work/reroute.log" | head -n 1)"
    exit 0
fi
echo "WRONG reroute_nets on a net with a pin outside its guides: exit $code, expected FLW-0822 and no database"
tail -n 20 "$work/reroute.log"
exit 1
