#!/usr/bin/env bash
# ----------------------------------------------------------------------
# clean_filter_negative.sh
# The second route_clean pass stops on a report marker it cannot read
# ----------------------------------------------------------------------
# eco/clean.tcl with CLEAN_FACE_MARKERS=0 sorts the report's markers by
# their boxes (at a turned SRAM's face or not). It is run on the
# route_fix stage's database with a report of two markers, the second
# without a box: the pass must stop with FLW-0815 and write no database.
set -uo pipefail

build=${BUILD:-build}
input=$build/route_fix/5_route.odb
work=$build/route_fix/negative
rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$input" ]; then
    echo "WRONG clean filter: no $input (run make route-fix first)"
    exit 1
fi
cat > "$work/bad.rpt" <<'RPT'
violation type: Short
	srcs: net:a net:b
	bbox = (913.8700, 424.4700) - (914.1700, 424.8500) on Layer met4
violation type: Short
	srcs: net:a net:b
	on Layer met4
RPT
ECO_FLOW_DIR=$PWD/flow CLEAN_IN=$input CLEAN_OUT=$work/out.odb CLEAN_REPORT=$work/bad.rpt \
    CLEAN_DRC=$work/drc.rpt CLEAN_ANTENNA=$work/antenna.log CLEAN_THREADS=1 CLEAN_FACE_MARKERS=0 \
    openroad -exit -no_splash eco/clean.tcl > "$work/clean.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q 'FLW-0815' "$work/clean.log" && [ ! -f "$work/out.odb" ]; then
    echo "ok    clean filter on a marker without a box: exit $code, $(grep 'FLW-0815' "$work/clean.log" | head -n 1 | cut -c1-120)"
    exit 0
fi
echo "WRONG clean filter on a marker without a box: exit $code, expected FLW-0815 and no database"
tail -n 20 "$work/clean.log"
exit 1
