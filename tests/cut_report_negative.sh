#!/usr/bin/env bash
# ----------------------------------------------------------------------
# cut_report_negative.sh
# The crossing report must fail on bad placements
# ----------------------------------------------------------------------
# On the placed database the report must read the specification's
# budgets (north 133, middle 190 nets) and give a verdict. With the core's
# top edge moved down to 20 um above ACC0 the north budget falls to 17
# nets and the report must fail on the north band; without ACC0 it must
# stop for want of budgets.
set -uo pipefail

build=${BUILD:-build}
db=${PLACED_DB:-$build/place/3_place.odb}
scratch=$build/tests/cut_report
mkdir -p "$scratch"
passed=0
failed=0

verdict() {
    if [ "$1" = ok ]; then
        echo "PASS $2"
        passed=$((passed + 1))
    else
        echo "FAIL $2"
        failed=$((failed + 1))
    fi
}

# Placed database
scripts/cut_report.sh "$db" "$scratch/placed" > "$scratch/placed.log" 2>&1
status=$?
if [ "$status" -le 1 ] && grep -q "north 133 nets, middle 190 nets" "$scratch/placed.log" \
        && tail -n 1 "$scratch/placed.log" | grep -Eq '^(PASS|FAIL) crossing budget'; then
    verdict ok "placed: budgets 133 and 190, exit $status"
else
    verdict bad "placed: exit $status or budgets not 133 and 190, see $scratch/placed.log"
fi

# Bad placements
for case in low_core no_acc0; do
    EDIT_IN=$db EDIT_OUT=$scratch/$case.odb EDIT_CASE=$case \
        openroad -threads 1 -exit -no_splash tests/cut_report_edit.tcl > "$scratch/${case}_edit.log" 2>&1 \
        || { verdict bad "$case: edit failed, see $scratch/${case}_edit.log"; continue; }
    scripts/cut_report.sh "$scratch/$case.odb" "$scratch/$case" > "$scratch/$case.log" 2>&1
    status=$?
    case $case in
        low_core)
            if [ "$status" -eq 1 ] && grep -q "north 17 nets" "$scratch/$case.log" \
                    && grep -q "^OVER north band" "$scratch/$case.log"; then
                verdict ok "low_core: north cuts over a budget of 17, exit 1"
            else
                verdict bad "low_core: exit $status, no north cut over 17 in $scratch/$case.log"
            fi ;;
        no_acc0)
            if [ "$status" -eq 2 ] && grep -q "no crossing budgets" "$scratch/$case.log"; then
                verdict ok "no_acc0: no budgets, exit 2"
            else
                verdict bad "no_acc0: exit $status, see $scratch/$case.log"
            fi ;;
    esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
