#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Hand-off views of the block from one database
# ----------------------------------------------------------------------
# usage: run.sh RESULT
# Reads HANDOFF_DB, HANDOFF_NETLIST, HANDOFF_GDS, HANDOFF_KIT and the
# extraction rules HANDOFF_RULES.{max,nom,min}.calibre, and writes the
# views into BUILD/handoff. RESULT receives the views' checksums.
set -euo pipefail

result=$1
build=${BUILD:-build}
jobs=${HANDOFF_THREADS:-3}
out=$build/handoff
work=$out/work
name=shimoda_ade
corners=(ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95)
declare -A rules=([ss_100C_1v60]=max [tt_025C_1v80]=nom [ff_n40C_1v95]=min)

for file in "$HANDOFF_DB" "$HANDOFF_NETLIST" "$HANDOFF_GDS" \
            "$HANDOFF_KIT/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" \
            "$HANDOFF_RULES".{max,nom,min}.calibre constraints/$name.sdc constraints/${name}_scan.sdc; do
    if [ ! -f "$file" ]; then
        echo "FAIL handoff: missing $file" >&2
        exit 1
    fi
done

rm -rf "$work"
rm -f "$out/$name".{gds,v,lef} "$out/$name"_*.{lib,spef,sdc}
mkdir -p "$work"

source handoff/jobs.sh

# ----------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------
cp "$HANDOFF_GDS" "$out/$name.gds"
cp "$HANDOFF_NETLIST" "$out/$name.v"

# ----------------------------------------------------------------------
# Constraints for the timing views
# ----------------------------------------------------------------------
# The views are written without the input driving cell and the output
# load. write_timing_model counts the clock port's driver into every
# arc, and a load left in the SDC is added to every point of the output
# tables, so that the top would count both twice.
sed -e '/^set_driving_cell /d' -e '/^set_load /d' constraints/$name.sdc > "$work/view.sdc"
removed=$(( $(wc -l < constraints/$name.sdc) - $(wc -l < "$work/view.sdc") ))
if [ "$removed" -ne 2 ]; then
    echo "FAIL handoff: $removed lines removed from constraints/$name.sdc, 2 expected (driving cell and load)" >&2
    exit 1
fi

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------
for corner in "${corners[@]}"; do
    start "extract_$corner" env HANDOFF_DB="$HANDOFF_DB" \
        HANDOFF_RULES="$HANDOFF_RULES.${rules[$corner]}.calibre" HANDOFF_SPEF="$out/${name}_$corner.spef" \
        openroad -threads 1 -exit -no_splash handoff/extract.tcl
done
finish

# ----------------------------------------------------------------------
# Timing views, one session a corner
# ----------------------------------------------------------------------
for corner in "${corners[@]}"; do
    start "timing_model_$corner" env HANDOFF_DB="$HANDOFF_DB" HANDOFF_SPEF="$out/${name}_$corner.spef" \
        HANDOFF_CORNER="$corner" HANDOFF_KIT="$HANDOFF_KIT" \
        HANDOFF_SDC="$work/view.sdc constraints/${name}_scan.sdc" HANDOFF_LIB="$out/${name}_$corner.lib" \
        openroad -threads 1 -exit -no_splash handoff/timing_model.tcl
done

# ----------------------------------------------------------------------
# Abstract and mode constraints
# ----------------------------------------------------------------------
start abstract env HANDOFF_DB="$HANDOFF_DB" HANDOFF_LEF="$out/$name.lef" \
    openroad -threads 1 -exit -no_splash handoff/abstract.tcl

spefs=""
for corner in "${corners[@]}"; do
    spefs+="$corner=$out/${name}_$corner.spef "
done
for mode in func shift; do
    start "sdc_$mode" env HANDOFF_DB="$HANDOFF_DB" HANDOFF_SPEF="$spefs" HANDOFF_KIT="$HANDOFF_KIT" \
        HANDOFF_SDC="constraints/$name.sdc constraints/${name}_scan.sdc" HANDOFF_MODE="$mode" \
        HANDOFF_SDC_OUT="$out/${name}_$mode.sdc" \
        openroad -threads 1 -exit -no_splash handoff/mode_sdc.tcl
done
finish

# ----------------------------------------------------------------------
# Checksums
# ----------------------------------------------------------------------
for file in "$out/$name".{gds,v,lef} "$out/$name"_*.{lib,spef,sdc}; do
    if [ ! -s "$file" ]; then
        echo "FAIL handoff: $file is missing or empty" >&2
        exit 1
    fi
done
(cd "$out" && sha256sum "$name".{gds,v,lef} "$name"_*.{lib,spef,sdc}) > "$result"
echo "handoff: $(wc -l < "$result") views in $out"
