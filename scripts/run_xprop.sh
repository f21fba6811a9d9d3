#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_xprop.sh
# Four-state reset simulation in Icarus
# ----------------------------------------------------------------------
# usage: run_xprop.sh [PLUSARG...]
set -euo pipefail

build=${BUILD:-build}/xprop
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s xprop_tb -o "$build/xprop.vvp" \
    tests/xprop/xprop_tb.sv rtl/*.sv tests/xprop/sram_model.v \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" 2>"$build/iverilog.log" || {
    cat "$build/iverilog.log" >&2
    exit 1
}

vvp -n "$build/xprop.vvp" "$@" | tee "$build/xprop.log"

# The last line decides, so a crash or a missing verdict fails
tail -n 2 "$build/xprop.log" | grep -q '^XPROP PASS$'
