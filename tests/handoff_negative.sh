#!/usr/bin/env bash
# ----------------------------------------------------------------------
# handoff_negative.sh
# The hand-off checks must fail on wrong inputs
# ----------------------------------------------------------------------
# The LEF of make handoff must pass. A moved signal pin, a missing
# signal pin, supply pins over the whole strap as the abstract writer
# leaves them, a supply pin under the met5 obstruction and a missing pin
# listing must each fail with their FAIL lines. The view comparison of
# make handoff-check must pass, and fail with the slow view set against
# fast flat timing and with a listing missing.
set -uo pipefail

build=${BUILD:-build}
lef=$build/handoff/shimoda_ade.lef
check=$build/handoff/check
scratch=$build/tests/handoff
power=signoff/shimoda_ade.power.toml
mkdir -p "$scratch"
passed=0
failed=0

run() {
    local name=$1 listing=$2
    python3 handoff/check_lef.py "$scratch/$name.lef" "$listing" "$power" > "$scratch/$name.log" 2>&1
}

# expect NAME STATUS WANT LINE...: WANT is pass or fail
expect() {
    local name=$1 status=$2 want=$3
    shift 3
    local ok=1
    if [ "$want" = pass ] && [ "$status" -ne 0 ]; then ok=0; fi
    if [ "$want" = fail ] && [ "$status" -eq 0 ]; then ok=0; fi
    for line in "$@"; do
        grep -Eq "$line" "$scratch/$name.log" || ok=0
    done
    if [ $ok -eq 1 ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, see $scratch/$name.log"
        failed=$((failed + 1))
    fi
}

if [ ! -f "$lef" ]; then
    echo "FAIL no hand-off LEF at $lef"
    echo "0 passed, 1 failed"
    exit 1
fi

# ----------------------------------------------------------------------
# Pin listing of the database
# ----------------------------------------------------------------------
HANDOFF_PINS=$scratch/pins.tsv openroad -threads 1 -exit -no_splash handoff/dump_pins.tcl > "$scratch/pins.log" 2>&1
if [ ! -s "$scratch/pins.tsv" ]; then
    echo "FAIL no pin listing of ${HANDOFF_DB:-HANDOFF_DB}, see $scratch/pins.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# ----------------------------------------------------------------------
# Unchanged LEF
# ----------------------------------------------------------------------
cp "$lef" "$scratch/unchanged.lef"
run unchanged "$scratch/pins.tsv"
expect unchanged $? pass '^LEF CHECK PASS'

# ----------------------------------------------------------------------
# Signal pin moved by 1 um
# ----------------------------------------------------------------------
python3 - "$lef" "$scratch/moved.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
def shift(match):
    x0, y0, x1, y1 = map(float, match.group(2).split())
    return f"{match.group(1)}RECT  {x0} {y0 + 1} {x1} {y1 + 1} ;"
text = re.sub(r"(  PIN snap_valid\n(?:.*\n)*?\s*)RECT\s+([-\d. ]+?) ;", shift, text, count=1)
open(sys.argv[2], "w").write(text)
PY
run moved "$scratch/pins.tsv"
expect moved $? fail '^FAIL pin snap_valid at' '^LEF CHECK FAIL'

# ----------------------------------------------------------------------
# Signal pin missing
# ----------------------------------------------------------------------
python3 - "$lef" "$scratch/missing.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"  PIN push_commit\n.*?  END push_commit\n", "", text, count=1, flags=re.S)
open(sys.argv[2], "w").write(text)
PY
run missing "$scratch/pins.tsv"
expect missing $? fail '^FAIL pin push_commit is missing from the LEF' '^LEF CHECK FAIL'

# ----------------------------------------------------------------------
# Supply pins over the whole strap
# ----------------------------------------------------------------------
python3 - "$lef" "$scratch/spanning.lef" "$scratch/pins.tsv" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
straps = {"VDD": [], "VSS": []}
for row in open(sys.argv[3]):
    fields = row.split("\t")
    if fields[0] == "strap":
        x0, y0, x1, y1 = map(float, fields[2:6])
        if x1 - x0 > y1 - y0:
            straps[fields[1]].append((x0, y0, x1, y1))
for net, boxes in straps.items():
    ports = "".join(f"    PORT\n      LAYER met5 ;\n        RECT  {x0} {y0} {x1} {y1} ;\n    END\n" for x0, y0, x1, y1 in boxes)
    text = re.sub(rf"(  PIN {net}\n    DIRECTION INOUT ;\n    USE \w+ ;\n).*?(  END {net}\n)",
                  lambda match: match.group(1) + ports + match.group(2), text, count=1, flags=re.S)
open(sys.argv[2], "w").write(text)
PY
run spanning "$scratch/pins.tsv"
expect spanning $? fail '^FAIL VDD pins differ from the strap ends' '^FAIL VSS pin centres differ' '^LEF CHECK FAIL'

# ----------------------------------------------------------------------
# met5 obstruction over the feed points
# ----------------------------------------------------------------------
python3 - "$lef" "$scratch/covered.lef" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"(    LAYER met5 ;\n     RECT  )[-\d.]+( [-\d.]+ )[-\d.]+", r"\g<1>0\g<2>1890.6", text, count=1)
open(sys.argv[2], "w").write(text)
PY
run covered "$scratch/pins.tsv"
expect covered $? fail '^FAIL VDD: [0-9]+ pins lie under the met5 obstruction' '^LEF CHECK FAIL'

# ----------------------------------------------------------------------
# Missing pin listing
# ----------------------------------------------------------------------
cp "$lef" "$scratch/no_listing.lef"
run no_listing "$scratch/absent.tsv"
expect no_listing $? fail '^FAIL check_lef: cannot read the inputs' '^LEF CHECK FAIL'

# ----------------------------------------------------------------------
# View comparison
# ----------------------------------------------------------------------
compare() {
    local name=$1
    shift
    python3 handoff/compare_views.py 0.015 "$@" > "$scratch/$name.log" 2>&1
}

compare views_unchanged ss_100C_1v60 "$check/flat_ss_100C_1v60.tsv" "$check/view_ss_100C_1v60.tsv" \
    ff_n40C_1v95 "$check/flat_ff_n40C_1v95.tsv" "$check/view_ff_n40C_1v95.tsv"
expect views_unchanged $? pass '^VIEW CHECK PASS'

compare views_swapped ff_n40C_1v95 "$check/flat_ff_n40C_1v95.tsv" "$check/view_ss_100C_1v60.tsv"
expect views_swapped $? fail '^FAIL ff_n40C_1v95: push_data\[0\] setup slack' '^VIEW CHECK FAIL'

compare views_missing ss_100C_1v60 "$check/flat_ss_100C_1v60.tsv" "$scratch/absent.tsv"
expect views_missing $? fail '^FAIL compare_views: .*absent.tsv'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
