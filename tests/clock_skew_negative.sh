#!/usr/bin/env bash
# ----------------------------------------------------------------------
# clock_skew_negative.sh
# The clock skew report must fail on wrong inputs
# ----------------------------------------------------------------------
# The unchanged database must pass at both corners. A port register
# clocked through a chain of delay cells, a placed database without a
# tree and a missing database must each fail.
set -uo pipefail

build=${BUILD:-build}
db=${SKEW_DB:-$build/cts/4_cts.odb}
placed=${PLACED_DB:-$build/place/3_place.odb}
scratch=$build/tests/clock_skew
threads=${SKEW_THREADS:-4}
mkdir -p "$scratch"
passed=0
failed=0

run() {
    local name=$1
    shift
    env "$@" SKEW_OUT="$scratch/$name" openroad -threads "$threads" -exit -no_splash \
        scripts/report_clock_skew.tcl > "$scratch/$name.log" 2>&1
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
    echo "FAIL no clock tree database at $db"
    echo "0 passed, 1 failed"
    exit 1
fi

# ----------------------------------------------------------------------
# Unchanged database
# ----------------------------------------------------------------------
for corner in slow fast; do
    run "unchanged_$corner" SKEW_DB="$db" SKEW_CORNER=$corner
    expect "unchanged_$corner" $? pass '^PASS core_clk port registers' '^PASS apb_pclk port registers'
done

# ----------------------------------------------------------------------
# Port register behind a delay chain
# ----------------------------------------------------------------------
# The push_valid register is clocked through four delay cells, which add
# over 1 ns at the fast corner. They stand on the register's own site.
cat > "$scratch/delayed.tcl" <<TCL
read_db $db
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set target ""
foreach inst [\$block getInsts] {
    if {[string match {u_push.push_valid\$*} [\$inst getName]]} {
        set target \$inst
        break
    }
}
if {\$target eq "" || \$master eq "NULL"} {
    error "no push_valid register or delay cell"
}
set pin  [\$target findITerm CLK]
set leaf [\$pin getNet]
lassign [\$target getLocation] x y
\$pin disconnect
set net \$leaf
for {set i 0} {\$i < 4} {incr i} {
    set cell [odb::dbInst_create \$block \$master skew_test_delay_\$i]
    \$cell setLocation \$x \$y
    \$cell setPlacementStatus PLACED
    [\$cell findITerm A] connect \$net
    set net [odb::dbNet_create \$block skew_test_net_\$i]
    [\$cell findITerm X] connect \$net
}
\$pin connect \$net
global_connect
write_db $scratch/delayed.odb
TCL
if openroad -threads 1 -exit -no_splash "$scratch/delayed.tcl" > "$scratch/delayed_db.log" 2>&1 \
    && [ -f "$scratch/delayed.odb" ]; then
    for corner in slow fast; do
        run "delayed_$corner" SKEW_DB="$scratch/delayed.odb" SKEW_CORNER=$corner
        expect "delayed_$corner" $? fail '^FAIL core_clk port registers' 'u_push\.push_valid'
    done
else
    echo "FAIL delayed: could not write the database, see $scratch/delayed_db.log"
    failed=$((failed + 1))
fi

# ----------------------------------------------------------------------
# No tree, no database
# ----------------------------------------------------------------------
if [ -f "$placed" ]; then
    run no_tree SKEW_DB="$placed"
    expect no_tree $? fail '^FAIL clock_skew: core_clk has no clock tree'
else
    echo "FAIL no_tree: no placed database at $placed"
    failed=$((failed + 1))
fi

run missing SKEW_DB="$scratch/none.odb"
expect missing $? fail '^FAIL clock_skew: missing'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
