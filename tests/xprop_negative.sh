#!/usr/bin/env bash
# ----------------------------------------------------------------------
# xprop_negative.sh
# The four-state check fails without a reset
# ----------------------------------------------------------------------
set -uo pipefail

if BUILD=${BUILD:-build}/xprop_negative scripts/run_xprop.sh +skip_reset=1 >/dev/null; then
    echo "FAIL xprop_negative: the check passed with no reset applied"
    exit 1
fi
echo "PASS xprop_negative: the check fails with no reset applied"
