#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_floorplan_negative.sh
# The floorplan check must fail on wrong inputs
# ----------------------------------------------------------------------
# Each case changes one thing in a copy of the placed database or of the
# flow settings, and expects that check's FAIL line and a non-zero exit,
# while the same check passes on the unchanged input. CHECK_STAGE is
# passed on to the check.
set -uo pipefail

build=${BUILD:-build}
db=${CHECK_DB:-$build/place/3_place.odb}
scratch=$build/tests/check_floorplan
mkdir -p "$scratch"
passed=0
failed=0

check() {
    openroad -threads 1 -exit -no_splash scripts/check_floorplan.tcl > "$1" 2>&1
}

expect_fail() {
    local name=$1 item=$2 log=$3 status=$4
    if [ "$status" -ne 0 ] && grep -q "^FAIL $item " "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, no 'FAIL $item' line in $log"
        failed=$((failed + 1))
    fi
}

if [ ! -f "$db" ]; then
    echo "FAIL no placed database at $db"
    echo "0 passed, 1 failed"
    exit 1
fi

# Unchanged input
CHECK_DB=$db check "$scratch/unchanged.log"
for item in halos routing_layers macro_orientation macro_rows north_pin_order scan_chains scan_enable; do
    if grep -q "^PASS $item " "$scratch/unchanged.log"; then
        passed=$((passed + 1))
    else
        echo "FAIL $item does not pass on the unchanged input, see $scratch/unchanged.log"
        failed=$((failed + 1))
    fi
done

# Signals allowed on met5
sed 's/^export MAX_ROUTING_LAYER = met4$/export MAX_ROUTING_LAYER = met5/' flow/config.mk > "$scratch/config_met5.mk"
if grep -q '^export MAX_ROUTING_LAYER = met5$' "$scratch/config_met5.mk"; then
    CHECK_DB=$db CHECK_CONFIG=$scratch/config_met5.mk check "$scratch/met5.log"
    expect_fail "signal layer met5" routing_layers "$scratch/met5.log" $?
else
    echo "FAIL could not write the met5 setting"
    failed=$((failed + 1))
fi

# ACC0 turned R90, two north pins swapped, a row inside the halo east of
# ACC1, chain 0 cut at its first flip-flop and one scan enable tied to the
# flip-flop's data net
cat > "$scratch/mutate.tcl" <<TCL
read_db $db
set block [ord::get_db_block]
set macro [\$block findInst u_acc0.u_macro]
\$macro setPlacementStatus PLACED
\$macro setOrient R90
\$macro setPlacementStatus FIRM
set first  [lindex [[\$block findBTerm {snap_data[0]}] getBPins] 0]
set second [lindex [[\$block findBTerm {snap_data[1]}] getBPins] 0]
set box_first  [lindex [\$first getBoxes] 0]
set box_second [lindex [\$second getBoxes] 0]
set shift [expr {[\$box_second xMin] - [\$box_first xMin]}]
foreach box [\$first getBoxes]  { odb::dbBox_create \$first  [\$box getTechLayer] [expr {[\$box xMin] + \$shift}] [\$box yMin] [expr {[\$box xMax] + \$shift}] [\$box yMax]; odb::dbBox_destroy \$box }
foreach box [\$second getBoxes] { odb::dbBox_create \$second [\$box getTechLayer] [expr {[\$box xMin] - \$shift}] [\$box yMin] [expr {[\$box xMax] - \$shift}] [\$box yMax]; odb::dbBox_destroy \$box }
set east [expr {[[[\$block findInst u_acc1.u_macro] getBBox] xMax] + 2000}]
set row  [lindex [\$block getRows] 0]
odb::dbRow_create \$block halo_row [\$row getSite] \$east [[[\$block findInst u_acc1.u_macro] getBBox] yMin] R0 HORIZONTAL 10 [[\$row getSite] getWidth]
set net [[\$block findBTerm {scan_in[0]}] getNet]
set cut 0
for {set depth 0} {\$depth < 16 && !\$cut && \$net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [\$net getITerms] {
        set pin [[\$iterm getMTerm] getName]
        if {\$pin eq "SCD"} {
            \$iterm disconnect
            incr cut
            break
        }
        if {\$pin eq "A"} {
            set next [[[\$iterm getInst] findITerm X] getNet]
        }
    }
    set net \$next
}
if {\$cut != 1} {
    error "no scan input found behind scan_in\[0\]"
}
set moved 0
foreach inst [\$block getInsts] {
    set enable [\$inst findITerm SCE]
    set data [\$inst findITerm D]
    if {\$enable eq "NULL" || \$data eq "NULL" || [\$data getNet] eq "NULL"} continue
    \$enable disconnect
    \$enable connect [\$data getNet]
    incr moved
    break
}
if {\$moved != 1} {
    error "no scan flip-flop found"
}
write_db $scratch/mutated.odb
TCL
openroad -threads 1 -exit -no_splash "$scratch/mutate.tcl" > "$scratch/mutate.log" 2>&1
CHECK_DB=$scratch/mutated.odb check "$scratch/mutated.log"
status=$?
expect_fail "ACC macro turned R90" macro_orientation "$scratch/mutated.log" $status
expect_fail "north pins swapped" north_pin_order "$scratch/mutated.log" $status
expect_fail "row inside a halo" halos "$scratch/mutated.log" $status
expect_fail "scan chain cut" scan_chains "$scratch/mutated.log" $status
expect_fail "scan enable from a data net" scan_enable "$scratch/mutated.log" $status

# The lower row raised by a whole met3 pitch, past the part of a pitch that
# puts its pins on met3 tracks
cat > "$scratch/raise.tcl" <<TCL
read_db $db
set block [ord::get_db_block]
foreach name {u_commit.u_macro u_coef0.u_macro u_coef1.u_macro u_coef2.u_macro} {
    set macro [\$block findInst \$name]
    set box [\$macro getBBox]
    \$macro setPlacementStatus PLACED
    \$macro setLocation [\$box xMin] [expr {[\$box yMin] + 680}]
    \$macro setPlacementStatus FIRM
}
write_db $scratch/raised.odb
TCL
openroad -threads 1 -exit -no_splash "$scratch/raise.tcl" > "$scratch/raise.log" 2>&1
CHECK_DB=$scratch/raised.odb check "$scratch/raised.log"
expect_fail "lower row raised by a met3 pitch" macro_rows "$scratch/raised.log" $?

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
