#!/usr/bin/env bash
# ----------------------------------------------------------------------
# gate_report.sh
# The figures of the four routing gates on a build's placement and
# clock-tree databases (specification section 9.1)
# ----------------------------------------------------------------------
# usage: scripts/gate_report.sh BUILD OUT THREADS WEST_X
#
# Writes into OUT: the crossing report by bus with the macro rows'
# north-south crossings (cut_buses.txt), the band densities (bands.log),
# the port-register skew at the slow and the fast corner
# (clock_skew_*.rpt), and the global route of the clock-tree database
# with its clock nets at reductions of 0.45, 0.35, 0.10 and 0.10
# (grt/congestion-*.rpt, summed by band in congestion_bands.txt; WEST_X is
# the west column's east edge; setup after the post-tree repair in
# setup_slow.rpt; the north band's and the upper row's south
# edges are read from the database). It reports figures; the gates are judged
# from them in the run record. A step that cannot run stops the script.
set -euo pipefail

[ $# -eq 4 ] || { echo "usage: gate_report.sh BUILD OUT THREADS WEST_X" >&2; exit 2; }
build=$1
out=$2
threads=$3
west_x=$4
place_db=$build/place/3_place.odb
cts_db=$build/cts/4_cts.odb
for file in "$place_db" "$cts_db" "$build/constraints/shimoda_ade.sdc"; do
    [ -f "$file" ] || { echo "gate_report.sh: $file does not exist" >&2; exit 1; }
done
mkdir -p "$out"

# The bands' edges in y (the north band starts one halo above ACC0, the
# upper row at ACC0's south face) and their crossing budgets
rows=$(EDGE_DB=$place_db openroad -threads 1 -exit -no_splash scripts/row_edges.tcl 2>/dev/null)
edges=$(printf '%s\n' "$rows" | sed -n 's/^row_edges //p')
read -r north_budget middle_budget <<< "$(printf '%s\n' "$rows" | sed -n 's/^row_budgets //p')"
[ -n "$edges" ] && [ -n "$middle_budget" ] || { echo "gate_report.sh: no row edges in $place_db" >&2; exit 1; }

CUT_DB=$place_db CUT_DUMP=$out/cut.dump \
    openroad -threads 1 -exit -no_splash scripts/cut_crossings.tcl > "$out/cut_crossings.log"
# The budget's verdict is part of the report; its exit status is kept.
status=0
python3 scripts/cut_buses.py "$out/cut.dump" --budget north=$north_budget --budget middle=$middle_budget --rows \
    > "$out/cut_buses.txt" || status=$?
[ "$status" -le 1 ] || { echo "gate_report.sh: cut_buses.py failed" >&2; exit 1; }

BUILD=$build BAND_DB=$place_db openroad -threads 1 -exit -no_splash scripts/report_bands.tcl \
    > "$out/bands.log" || true
grep -q "band" "$out/bands.log" || { echo "gate_report.sh: no band figures" >&2; exit 1; }
cp "$build/reports/layout_rects.txt" "$out/placement_rects.txt"
klayout -zz -r scripts/layout_picture.py -rd rects="$out/placement_rects.txt" -rd image="$out/placement.png" \
    > /dev/null

for corner in slow fast; do
    BUILD=$build SKEW_DB=$cts_db SKEW_CORNER=$corner SKEW_OUT=$out \
        openroad -threads 4 -exit -no_splash scripts/report_clock_skew.tcl > "$out/clock_skew_$corner.log" || true
    [ -s "$out/clock_skew_$corner.rpt" ] || { echo "gate_report.sh: no skew report at $corner" >&2; exit 1; }
done

# Setup after the post-tree repair (the clock-tree stage's own report
# precedes it)
BUILD=$build SETUP_DB=$cts_db SETUP_OUT=$out \
    openroad -threads 4 -exit -no_splash scripts/report_cts_setup.tcl > "$out/setup_slow.log"

CAP_DB=$cts_db CAP_ADJ="0.45 0.35 0.10 0.10" CAP_CLOCK=met1-met4 CAP_OUT=$out/grt \
    CAP_SDC=$build/constraints/shimoda_ade.sdc CAP_KIT=$build/kit \
    openroad -threads "$threads" -exit -no_splash scripts/capacity_route.tcl > "$out/grt.log" 2>&1
# The router writes congestion reports only while it overflows.
last=$(ls "$out"/grt/congestion-*.rpt 2>/dev/null | sort -t- -k2 -n | tail -1 || true)
if [ -f "$out/grt/congestion-20.rpt" ]; then
    python3 scripts/congestion_bands.py "$out/grt/congestion-20.rpt" "$west_x" $edges > "$out/congestion_bands.txt"
elif [ -n "$last" ]; then
    echo "no report at the 20th iteration; last report $last" > "$out/congestion_bands.txt"
    python3 scripts/congestion_bands.py "$last" "$west_x" $edges >> "$out/congestion_bands.txt"
else
    echo "no congestion report: the router's last overflow lines follow" > "$out/congestion_bands.txt"
fi
grep -E "overflow" "$out/grt.log" | tail -4 >> "$out/congestion_bands.txt" || true
if [ -n "$last" ]; then
    report=$out/grt/congestion-20.rpt
    [ -f "$report" ] || report=$last
    python3 scripts/congestion_rects.py "$report" "$out/placement_rects.txt" "$out/congestion_rects.txt"
    klayout -zz -r scripts/layout_picture.py -rd rects="$out/congestion_rects.txt" -rd image="$out/congestion.png" \
        > /dev/null
fi
cat "$out/congestion_bands.txt"
