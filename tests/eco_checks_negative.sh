#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco_checks_negative.sh
# Banned-cell count and area growth fail on bad databases
# ----------------------------------------------------------------------
set -uo pipefail

build=${BUILD:-build}
results=$build/orfs/results/sky130hd/shimoda_ade/base
banned=$build/eco/kit/banned_cells.txt
input_db=$build/final/6_final.odb
work=$build/eco/negative
rm -rf "$work"
mkdir -p "$work"
status=0

# A failure counts only with the verdict line of the check itself.
expect_fail() {
    local name=$1 says=$2
    shift 2
    openroad -python -no_splash -exit "$@" > "$work/$name.log" 2>&1
    local code=$?
    if [ $code -ne 0 ] && grep -q -- "$says" "$work/$name.log"; then
        echo "ok    $name: exit $code, $(grep -- "$says" "$work/$name.log" | tail -n 1)"
    else
        echo "WRONG $name: exit $code, expected a failure with '$says'"
        tail -n 20 "$work/$name.log"
        status=1
    fi
}

# The input still holds every banned instance.
expect_fail banned_input "COUNT BANNED FAIL" scripts/count_banned.py "$banned" "$results/6_final.v" "$input_db"

# Every cell of drive 1 taken to drive 4 grows the area far beyond 3%.
cat > "$work/upsize.py" <<'PYTHON'
import sys
import odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.endswith("_1"):
        bigger = db.findMaster(name[:-2] + "_4")
        if bigger:
            inst.swapMaster(bigger)
odb.write_db(db, sys.argv[2])
PYTHON
if openroad -python -no_splash -exit "$work/upsize.py" "$input_db" "$work/upsized.odb" > "$work/upsize.log" 2>&1; then
    expect_fail area_upsized "AREA GROWTH FAIL" scripts/area_growth.py "$input_db" "$work/upsized.odb"
else
    echo "WRONG the upsized database could not be written"
    status=1
fi
rm -f "$work/upsized.odb"

[ $status -eq 0 ] && echo "ECO CHECKS NEGATIVE PASS" || echo "ECO CHECKS NEGATIVE FAIL"
exit $status
