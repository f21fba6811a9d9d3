#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check.sh
# Hand-off views against the database that made them
# ----------------------------------------------------------------------
# Reads the views in BUILD/handoff and HANDOFF_DB, HANDOFF_KIT. Both
# checks run, and the script fails if either fails or cannot run.
set -uo pipefail

build=${BUILD:-build}
jobs=${HANDOFF_THREADS:-3}
tolerance=${HANDOFF_TOLERANCE:-0.015}
out=$build/handoff
work=$out/check
name=shimoda_ade
corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
rm -rf "$work"
mkdir -p "$work"
source handoff/jobs.sh
status=0

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------
start pins env HANDOFF_DB="$HANDOFF_DB" HANDOFF_PINS="$work/pins.tsv" \
    openroad -threads 1 -exit -no_splash handoff/dump_pins.tcl
finish || status=1

python3 handoff/check_lef.py "$out/$name.lef" "$work/pins.tsv" signoff/$name.power.toml \
    | tee "$work/lef.txt" || status=1

# ----------------------------------------------------------------------
# Liberty views against flat timing
# ----------------------------------------------------------------------
python3 handoff/wrapper.py "$work/pins.tsv" "$work/wrapper.v" || status=1

pairs=()
for corner in "${corners[@]}"; do
    start "flat_$corner" env HANDOFF_SIDE=flat HANDOFF_CORNER="$corner" HANDOFF_DB="$HANDOFF_DB" \
        HANDOFF_SPEF="$out/${name}_$corner.spef" HANDOFF_KIT="$HANDOFF_KIT" HANDOFF_SLACKS="$work/flat_$corner.tsv" \
        openroad -threads 1 -exit -no_splash handoff/check_view.tcl
    start "view_$corner" env HANDOFF_SIDE=view HANDOFF_CORNER="$corner" HANDOFF_LIB="$out/${name}_$corner.lib" \
        HANDOFF_WRAPPER="$work/wrapper.v" HANDOFF_SLACKS="$work/view_$corner.tsv" \
        sta -no_init -no_splash -threads 1 -exit handoff/check_view.tcl
    pairs+=("$corner" "$work/flat_$corner.tsv" "$work/view_$corner.tsv")
done
finish || status=1

python3 handoff/compare_views.py "$tolerance" "${pairs[@]}" | tee "$work/views.txt" || status=1

exit $status
