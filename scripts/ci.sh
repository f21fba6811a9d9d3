#!/usr/bin/env bash
# ----------------------------------------------------------------------
# ci.sh
# Checks run on every landing
# ----------------------------------------------------------------------
set -uo pipefail

build=${BUILD:-build}
cores=${NUM_CORES:-8}
log_dir=$build/ci_logs
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# Each step passes on exit status 0 alone
step() {
    local name=$1
    shift
    local started=$SECONDS
    if "$@" >"$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
    fi
}

# A partial sign-off run passes only with its own verdict and no failed check
signoff_partial() {
    local out=$1
    shift
    signoff run signoff/shimoda_ade.toml -j "$cores" --out "$out" "$@" || return 1
}

function_checks() {
    signoff_partial "$build/signoff/function" --only lock,design,bench,coverage,mutants | tee "$build/signoff_function.txt"
    tail -n 1 "$build/signoff_function.txt" | grep -q '^SIGNOFF PARTIAL' || return 1
    ! grep -q '^FAIL' "$build/signoff_function.txt"
}

step function function_checks
step xprop env BUILD="$build" scripts/run_xprop.sh
step xprop_negative env BUILD="$build" tests/xprop_negative.sh
step analysis_negative env BUILD="$build" tests/analysis_negative.sh
step eco_update_negative tests/eco_update_negative.sh
step patch_proof make --no-print-directory BUILD="$build" NUM_CORES="$cores" patch-test
step flow_global_place make --no-print-directory BUILD="$build" NUM_CORES="$cores" ci-flow
step flow_negative make --no-print-directory BUILD="$build" NUM_CORES="$cores" ci-negative

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
