#!/usr/bin/env bash
# ----------------------------------------------------------------------
# cut_report.sh
# Band cut crossings against the crossing budgets
# ----------------------------------------------------------------------
# usage: scripts/cut_report.sh DB OUT
#
# The budgets are read from the placed database (scripts/row_edges.tcl),
# as in the gate report. Exit status 1 when a cut is over its budget, 2
# when the report cannot be made.
set -uo pipefail

[ $# -eq 2 ] || { echo "usage: cut_report.sh DB OUT" >&2; exit 2; }
db=$1
out=$2
[ -f "$db" ] || { echo "cut_report.sh: $db does not exist" >&2; exit 2; }
mkdir -p "$out"

# Budgets from the bands' heights
EDGE_DB=$db openroad -threads 1 -exit -no_splash scripts/row_edges.tcl > "$out/row_edges.log" 2>&1
read -r north middle <<< "$(sed -n 's/^row_budgets //p' "$out/row_edges.log")"
if ! [[ "${north:-}" =~ ^[0-9]+$ && "${middle:-}" =~ ^[0-9]+$ ]]; then
    echo "cut_report.sh: no crossing budgets in $db, see $out/row_edges.log" >&2
    exit 2
fi
echo "crossing budgets from $db: north $north nets, middle $middle nets"

# Crossings by bus
CUT_DB=$db CUT_DUMP=$out/cut.dump openroad -threads 1 -exit -no_splash scripts/cut_crossings.tcl \
    > "$out/cut_crossings.log" 2>&1 || { echo "cut_report.sh: cut_crossings.tcl failed, see $out/cut_crossings.log" >&2; exit 2; }
status=0
python3 scripts/cut_buses.py "$out/cut.dump" --csv "$out/cut_buses.csv" \
    --budget north="$north" --budget middle="$middle" --rows > "$out/cut_buses.txt" || status=$?
cat "$out/cut_buses.txt"
[ "$status" -le 1 ] || { echo "cut_report.sh: cut_buses.py failed" >&2; exit 2; }
tail -n 1 "$out/cut_buses.txt" | grep -Eq '^(PASS|FAIL) crossing budget' || { echo "cut_report.sh: no verdict" >&2; exit 2; }
exit "$status"
