#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ir_drop_negative.sh
# The IR-drop run must fail on wrong inputs
# ----------------------------------------------------------------------
# The unchanged database must pass. A database whose met5 straps stop
# 100 um short of the west edge, SRAMs at ten times their power and a
# missing database must each give their FAIL lines and a non-zero exit.
set -uo pipefail

build=${BUILD:-build}
db=${IR_DB:-$build/place/3_place.odb}
scratch=$build/tests/ir_drop
threads=${IR_THREADS:-4}
mkdir -p "$scratch"
passed=0
failed=0

run() {
    local name=$1
    shift
    env "$@" IR_OUT="$scratch/$name" openroad -threads "$threads" -exit -no_splash scripts/ir_drop.tcl \
        > "$scratch/$name.log" 2>&1
}

# expect NAME STATUS WANT LINE...: WANT is pass or fail
expect() {
    local name=$1 status=$2 want=$3
    shift 3
    local ok=1
    if [ "$want" = pass ] && [ "$status" -ne 0 ]; then ok=0; fi
    if [ "$want" = fail ] && [ "$status" -eq 0 ]; then ok=0; fi
    for line in "$@"; do
        grep -Eq "$line" "$scratch/$name.log" || ok=0
    done
    if [ $ok -eq 1 ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name: exit $status, see $scratch/$name.log"
        failed=$((failed + 1))
    fi
}

if [ ! -f "$db" ]; then
    echo "FAIL no placed database at $db"
    echo "0 passed, 1 failed"
    exit 1
fi

# ----------------------------------------------------------------------
# Unchanged database
# ----------------------------------------------------------------------
run unchanged IR_DB="$db"
expect unchanged $? pass '^PASS VDD +worst drop' '^PASS VSS +worst drop'

# ----------------------------------------------------------------------
# No feed at the west edge
# ----------------------------------------------------------------------
cat > "$scratch/west_cut.tcl" <<TCL
read_db $db
set block [ord::get_db_block]
set met5  [[ord::get_db_tech] findLayer met5]
set cut   [expr {[[\$block getCoreArea] xMin] + 100 * [\$block getDbUnitsPerMicron]}]
set count 0
foreach name {VDD VSS} {
    foreach swire [[\$block findNet \$name] getSWires] {
        set boxes {}
        foreach box [\$swire getWires] {
            if {![\$box isVia] && [\$box getTechLayer] eq \$met5 && [\$box xMin] < \$cut} {
                lappend boxes \$box
            }
        }
        foreach box \$boxes {
            if {[\$box xMax] > \$cut} {
                odb::dbSBox_create \$swire \$met5 \$cut [\$box yMin] [\$box xMax] [\$box yMax] [\$box getWireShapeType]
            }
            odb::dbSBox_destroy \$box
            incr count
        }
    }
}
if {\$count == 0} {
    error "no met5 strap found near the west edge"
}
write_db $scratch/west_cut.odb
TCL
if openroad -threads 1 -exit -no_splash "$scratch/west_cut.tcl" > "$scratch/west_cut_db.log" 2>&1 \
    && [ -f "$scratch/west_cut.odb" ]; then
    run west_cut IR_DB="$scratch/west_cut.odb"
    expect west_cut $? fail '^FAIL VDD no met5 strap reaches the west edge' \
        '^FAIL VSS no met5 strap reaches the west edge'
else
    echo "FAIL west_cut: could not write the database, see $scratch/west_cut_db.log"
    failed=$((failed + 1))
fi

# ----------------------------------------------------------------------
# SRAMs at ten times their power
# ----------------------------------------------------------------------
run heavy_sram IR_DB="$db" IR_SRAM_MW=60
expect heavy_sram $? fail '^FAIL VDD +worst drop' '^FAIL VSS +worst drop'

# ----------------------------------------------------------------------
# Missing database
# ----------------------------------------------------------------------
run missing IR_DB="$scratch/none.odb"
expect missing $? fail '^FAIL ir_drop: missing'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
