#!/usr/bin/env bash
# ----------------------------------------------------------------------
# face_edits_negative.sh
# The route_edit stage stops on a route it was not drawn for
# ----------------------------------------------------------------------
# flow/face_edits.tcl is run on the route_edit stage's own output, whose
# four face nets already carry the edited wires, so that the items each
# edit takes out are missing: the script must stop with FLW-0805 and
# write no database.
set -uo pipefail

build=${BUILD:-build}
edited=$build/route_edit/5_route.odb
work=$build/route_edit/negative
rm -rf "$work"
mkdir -p "$work"
if [ ! -f "$edited" ]; then
    echo "WRONG face_edits: no $edited (run make route-edit first)"
    exit 1
fi

EDIT_IN=$edited EDIT_OUT=$work/out.odb EDIT_LOG=$work/edits.txt \
    openroad -threads 1 -exit -no_splash flow/face_edits.tcl > "$work/edit.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q 'FLW-0805' "$work/edit.log" && [ ! -f "$work/out.odb" ]; then
    echo "ok    face_edits on an edited route: exit $code, $(grep 'FLW-0805' "$work/edit.log" | head -n 1)"
    exit 0
fi
echo "WRONG face_edits on an edited route: exit $code, expected FLW-0805 and no database"
tail -n 20 "$work/edit.log"
exit 1
