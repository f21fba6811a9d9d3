#!/usr/bin/env bash
# ----------------------------------------------------------------------
# place_check_negative.sh
# The global placement check must fail on wrong inputs
# ----------------------------------------------------------------------
# Each case changes one thing in a session on the placed database or in a
# copy of the constraints, and expects that error code and a non-zero
# exit, while the unchanged input passes.
set -uo pipefail

build=${BUILD:-build}
db=${PLACE_DB:-$build/global_place/3_3_place_gp.odb}
sdc=$build/constraints/shimoda_ade.sdc
scratch=$build/tests/place_check
mkdir -p "$scratch"
passed=0
failed=0

for file in "$db" "$sdc" "$build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing $file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

# Session: libraries, database, one change, then the check
run_case() {
    local name=$1 constraints=$2 change=$3
    cat > "$scratch/$name.tcl" <<TCL
read_liberty ${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $db
set block [ord::get_db_block]
$change
set ::env(ADE_SDC) $constraints
set ::env(REPORTS_DIR) $scratch
source flow/place_check.tcl
TCL
    openroad -threads 1 -exit -no_splash "$scratch/$name.tcl" > "$scratch/$name.log" 2>&1
}

expect_fail() {
    local label=$1 name=$2 code=$3 status=$4
    if [ "$status" -ne 0 ] && grep -q "FLW-$code" "$scratch/$name.log"; then
        echo "PASS $label"
        passed=$((passed + 1))
    else
        echo "FAIL $label: exit $status, no FLW-$code in $scratch/$name.log"
        failed=$((failed + 1))
    fi
}

# Unchanged input
run_case unchanged "$sdc" ""
status=$?
if [ "$status" -eq 0 ] && grep -q "FLW-0965" "$scratch/unchanged.log"; then
    echo "PASS unchanged"
    passed=$((passed + 1))
else
    echo "FAIL unchanged: exit $status, see $scratch/unchanged.log"
    failed=$((failed + 1))
fi

# Constraint that matches nothing
sed 's/get_ports {snap_valid snap_data/get_ports {snap_vald snap_data/' "$sdc" > "$scratch/unmatched.sdc"
run_case unmatched "$scratch/unmatched.sdc" ""
expect_fail "constraint matching nothing" unmatched 0941 $?

# Outputs without a delay leave their endpoints unconstrained
grep -v 'set_output_delay .*\$snap_outputs' "$sdc" > "$scratch/unconstrained.sdc"
run_case unconstrained "$scratch/unconstrained.sdc" ""
expect_fail "unconstrained endpoint" unconstrained 0942 $?

# ACC1 moved onto ACC0
run_case overlap "$sdc" '
set moved [$block findInst u_acc1.u_macro]
lassign [[$block findInst u_acc0.u_macro] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 100000}] $y
$moved setPlacementStatus FIRM'
expect_fail "macro overlap" overlap 0962 $?

# ACC0 supply pin with no connection rule
run_case supply "$sdc" '
foreach rule [$block getGlobalConnects] {
    if {[string match *vccd1* [$rule getPinPattern]]} {
        odb::dbGlobalConnect_destroy $rule
    }
}
[[$block findInst u_acc0.u_macro] findITerm vccd1] disconnect'
expect_fail "supply pin without a rule" supply 0963 $?

# COEF0 straps removed, so its supply pins reach no grid
run_case straps "$sdc" '
set box [[$block findInst u_coef0.u_macro] getBBox]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} continue
            if {[$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]
                && [$shape xMin] < [$box xMin] && [$shape xMax] > [$box xMax]
                && [$shape xMax] - [$shape xMin] < [$box getDX] + 100000} {
                odb::dbSWire_destroy $swire
                break
            }
        }
    }
}'
expect_fail "macro straps removed" straps 0964 $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
