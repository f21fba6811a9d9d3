#!/usr/bin/env bash
# ----------------------------------------------------------------------
# count_cells.sh
# Cell count by unit at the slow corner
# ----------------------------------------------------------------------
# Synthesizes with every unit kept as its own module, so that the count of
# each unit can be read. The flow itself flattens all units but the lanes.
set -euo pipefail

build=${BUILD:-build}/count
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
mkdir -p "$build"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

cat > "$build/count.ys" <<SCRIPT
read_liberty -lib $lib
read_liberty -lib $sram
read_slang --keep-hierarchy -top shimoda_ade $files
hierarchy -top shimoda_ade
synth -top shimoda_ade -noabc
dfflibmap -liberty $lib
abc -liberty $lib
opt_clean
stat -liberty $lib
SCRIPT

TMPDIR=/tmp yosys -q -l "$build/count.log" -s "$build/count.ys" >/dev/null
sed -n '/=== design hierarchy ===/,$p' "$build/count.log"
