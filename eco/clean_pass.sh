#!/usr/bin/env bash
# ----------------------------------------------------------------------
# clean_pass.sh
# A route_clean pass (eco/clean.tcl), run again from its input after a
# pin without an access point
# ----------------------------------------------------------------------
# usage: clean_pass.sh PINS LOG COMMAND...
# Runs COMMAND with CLEAN_PINS=PINS (emptied first). When it fails and
# eco/clean.tcl has listed one more pin in PINS (DRT-1231), the pass runs
# again from its input with the listed pins' nets taken out before its
# router; at most four times. Any other failure stands. LOG, the pass's
# log, is kept from each failed run as LOG.runN.
set -u
pins=$1
log=$2
shift 2
: > "$pins"
runs=0
while :; do
    CLEAN_PINS="$pins" "$@"
    status=$?
    if [ "$status" -eq 0 ]; then
        exit 0
    fi
    runs=$((runs + 1))
    listed=$(grep -c . "$pins" || true)
    if [ "$listed" -ne "$runs" ] || [ "$runs" -gt 4 ]; then
        echo "clean_pass.sh: the pass failed (status $status) after $runs runs with $listed pins listed" >&2
        exit 1
    fi
    [ -f "$log" ] && cp "$log" "$log.run$runs"
    echo "clean_pass.sh: run $runs stopped at a pin without access point ($(tail -n 1 "$pins")); the pass runs again"
done
