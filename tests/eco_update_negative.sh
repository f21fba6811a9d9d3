#!/usr/bin/env bash
# ----------------------------------------------------------------------
# eco_update_negative.sh
# Kit-update derivation refuses incomplete kit files
# ----------------------------------------------------------------------
set -uo pipefail

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
rules=$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
layer_rc=$FLOW_HOME/platforms/sky130hd/setRC.tcl

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

# A failure counts only with the cause that the bad input plants.
expect() {
    local outcome=$1 name=$2 says=$3
    shift 3
    python3 eco/derive_update.py "$work/$name" "$@" > "$work/$name.log" 2>&1
    local code=$?
    if { [ "$outcome" = pass ] && [ $code -eq 0 ]; } ||
       { [ "$outcome" = fail ] && [ $code -eq 1 ] && grep -q -- "$says" "$work/$name.log"; }; then
        echo "ok    $name: exit $code, $(tail -n 1 "$work/$name.log")"
    else
        echo "WRONG $name: exit $code where $outcome ($says) was expected"
        cat "$work/$name.log"
        status=1
    fi
}

# Installed kit
expect pass installed "banned cells" --liberty "$lib" --rules "$rules" --layer-rc "$layer_rc"

# Liberty without the nor4 family
sed '/cell *("sky130_fd_sc_hd__nor4_[0-9]")/,/^    }$/d; s/cell *("sky130_fd_sc_hd__nor4_\([0-9]\)")/cell ("removed_\1")/' "$lib" > "$work/no_nor4.lib"
grep -q 'sky130_fd_sc_hd__nor4_1"' "$work/no_nor4.lib" && { echo "WRONG the nor4 family is still in the bad Liberty"; status=1; }
expect fail missing_family "nor4_\[01\] matches no cell" --liberty "$work/no_nor4.lib" --rules "$rules" --layer-rc "$layer_rc"

# Rules without any table of met3 (Metal 4)
awk '/^Metal 4 /{skip=1} /^Metal [^4] /{skip=0} !skip' "$rules" > "$work/no_met3.rules"
expect fail missing_rules_layer "no capacitance entry for met3" --liberty "$lib" --rules "$work/no_met3.rules" --layer-rc "$layer_rc"

# Layer RC without met2
grep -v 'layer met2 ' "$layer_rc" > "$work/no_met2_setRC.tcl"
expect fail missing_layer_rc "no set_layer_rc capacitance for met2" --liberty "$lib" --rules "$rules" --layer-rc "$work/no_met2_setRC.tcl"

[ $status -eq 0 ] && echo "ECO UPDATE NEGATIVE PASS" || echo "ECO UPDATE NEGATIVE FAIL"
exit $status
