#!/usr/bin/env bash
# ----------------------------------------------------------------------
# patch_proof_negative.sh
# The functional patch proved on the placed netlist, and the proof
# seen to fail on two bad netlists
# ----------------------------------------------------------------------
# The patch (patch/functional_patch.tcl, from patch/coef_window.sv) is
# laid on the global placement's database (its scan chains stitched),
# whose netlist is that of the layout's RTL, and patch/prove.py must pass
# against the netlist of rtl/. Then it must fail on the same netlist with
# one of the patch's gates changed (a nor2 made a nand2, same pins), where
# Yosys must find a difference, and on the netlist without the patch,
# where the registers are missing.
# Environment: BUILD, PATCH_LIB, SRAM_LIB, SYNTH_RTL_NETLIST, and
# PATCH_TEST_DB (the database; the global_place stage's by default).
set -euo pipefail
build=${BUILD:-build}
out=$build/patch_test
rm -rf "$out"
mkdir -p "$out"
registers=("u_sched.snap_hold\$_DFF_PN0_")
for i in 0 1 2 3 4 5 6 7; do registers+=("u_sched.coef_wait[$i]\$_DFFE_PN0P_"); done
libs="$PATCH_LIB,$SRAM_LIB"
database=${PATCH_TEST_DB:-$build/global_place/3_3_place_gp.odb}

make --no-print-directory PATCH_OUT="$out" patch-netlist
yosys -q -p "read_liberty -lib $PATCH_LIB; read_liberty -lib $SRAM_LIB; read_verilog $SYNTH_RTL_NETLIST; \
  hierarchy -top shimoda_ade; setattr -mod -unset keep_hierarchy *; flatten; write_verilog -noattr $out/rtl_flat.v"
cat > "$out/apply.tcl" <<TCL
read_db $database
source patch/functional_patch.tcl
write_verilog $out/patched.v
TCL
PATCH_NETLIST_TCL=$out/patch_netlist.tcl openroad -exit -no_splash "$out/apply.tcl" > "$out/apply.log" 2>&1 || {
    tail -20 "$out/apply.log"; echo "patch_proof_negative: the patch was not laid"; exit 1; }
env PROOF_DB="$database" PROOF_V="$out/unpatched.v" openroad -exit -no_splash scripts/write_netlist.tcl > "$out/unpatched.log" 2>&1

# The patched netlist: the proof passes
python3 patch/prove.py "$out/rtl_flat.v" "$out/patched.v" "$libs" "$out/good" "${registers[@]}" | tee "$out/good.txt"
grep -q '^PATCH PROOF PASS$' "$out/good.txt" || { echo "patch_proof_negative: the proof fails on the patched netlist"; exit 1; }

# One gate of the patch changed: the proof fails on a difference
gate=$(grep -m1 -o 'sky130_fd_sc_hd__nor2_1 patch_coef_window_[0-9]*' "$out/patched.v" | awk '{print $2}')
[ -n "$gate" ] || { echo "patch_proof_negative: no nor2 in the patch to change"; exit 1; }
sed "s/sky130_fd_sc_hd__nor2_1 $gate /sky130_fd_sc_hd__nand2_1 $gate /" "$out/patched.v" > "$out/bad_gate.v"
cmp -s "$out/patched.v" "$out/bad_gate.v" && { echo "patch_proof_negative: the gate was not changed"; exit 1; }
if python3 patch/prove.py "$out/rtl_flat.v" "$out/bad_gate.v" "$libs" "$out/bad_gate" "${registers[@]}" > "$out/bad_gate.txt" 2>&1; then
    echo "patch_proof_negative: the proof passed with $gate made a nand2"; exit 1
fi
grep -q 'did not prove the cones equal' "$out/bad_gate.txt" || {
    cat "$out/bad_gate.txt"; echo "patch_proof_negative: the changed gate failed for another reason"; exit 1; }
echo "patch_proof_negative: $gate made a nand2: the proof fails"

# No patch: the proof fails
if python3 patch/prove.py "$out/rtl_flat.v" "$out/unpatched.v" "$libs" "$out/unpatched" "${registers[@]}" > "$out/unpatched.txt" 2>&1; then
    echo "patch_proof_negative: the proof passed without the patch"; exit 1
fi
grep -q 'no register u_sched.coef_wait' "$out/unpatched.txt" || {
    cat "$out/unpatched.txt"; echo "patch_proof_negative: the unpatched netlist failed for another reason"; exit 1; }
echo "patch_proof_negative: without the patch the proof fails"
echo "patch_proof_negative: PASS"
