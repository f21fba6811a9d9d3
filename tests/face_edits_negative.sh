#!/usr/bin/env bash
# ----------------------------------------------------------------------
# face_edits_negative.sh
# The route_edit stage stops when a face pin is left
# ----------------------------------------------------------------------
# flow/face_edits.tcl is run on the route_edit stage's input with one face
# net's wire replaced by a met4 segment into the macro alone
# (tests/face_edits_bad_input.tcl), which no face pass can join: the
# script must stop with FLW-0809 and write no database.
set -uo pipefail

build=${BUILD:-build}
input=$build/route_trim/5_route.odb
work=$build/route_edit/negative
rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$input" ]; then
    echo "WRONG face_edits: no $input (run make route-edit first)"
    exit 1
fi

BAD_IN=$input BAD_OUT=$work/bad.odb \
    openroad -threads 1 -exit -no_splash tests/face_edits_bad_input.tcl > "$work/bad.log" 2>&1
if [ ! -f "$work/bad.odb" ] || ! grep -q '^BAD_INPUT ' "$work/bad.log"; then
    echo "WRONG face_edits: the bad input was not written"
    tail -n 20 "$work/bad.log"
    exit 1
fi
EDIT_IN=$work/bad.odb EDIT_OUT=$work/out.odb EDIT_LOG=$work/edits.txt \
    openroad -threads 1 -exit -no_splash flow/face_edits.tcl > "$work/edit.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q 'FLW-0809' "$work/edit.log" && [ ! -f "$work/out.odb" ]; then
    echo "ok    face_edits with $(grep '^BAD_INPUT ' "$work/bad.log" | cut -d' ' -f2-): exit $code, $(grep 'FLW-0809' "$work/edit.log" | head -n 1)"
    exit 0
fi
echo "WRONG face_edits on a route with an unjoinable face pin: exit $code, expected FLW-0809 and no database"
tail -n 20 "$work/edit.log"
exit 1
