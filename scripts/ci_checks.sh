#!/usr/bin/env bash
# ======================================================================
# ci_checks.sh
# Checks run on every landing
# ======================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# One check: its output goes to a log, and its result to a status file.
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "pass $((SECONDS - start))" > "$logs/$name.status"
    else
        echo "FAIL $((SECONDS - start))" > "$logs/$name.status"
    fi
}

# ----------------------------------------------------------------------
# Function: lock, design, bench and mutants
# ----------------------------------------------------------------------
function_checks() {
    step top-function signoff run signoff/d2d_adapter.toml -j 6 \
        --only lock,design,bench,mutants,coverage --out build/signoff/ci_top_function
    step slice-function signoff run signoff/d2d_slice.toml -j 6 \
        --only lock,design,bench --out build/signoff/ci_slice_function
    step xprop bash scripts/xprop_reset.sh
}

# ----------------------------------------------------------------------
# Slice through placement, top synthesis and constraints
# ----------------------------------------------------------------------
flow_checks() {
    step slice-place make slice-place slice-check THREADS=8
    step slice-check-bad bash tests/cases/check_place_bad.sh
    step slice-targets openroad -no_splash -exit -threads 4 scripts/check_targets.tcl
    step slice-targets-bad bash tests/cases/check_targets_bad.sh
    step slice-early signoff run signoff/d2d_slice.toml -j 4 \
        --early build/d2d_slice/place.odb --out build/signoff/ci_slice_early
    step slice-scan python3 scripts/scan_shift.py --stage place --level d2d_slice
    step top-synth make top-synth THREADS=4
    step top-early signoff run signoff/d2d_adapter.toml -j 4 \
        --early build/d2d_adapter/synth.v --out build/signoff/ci_top_early
}

function_checks &
function_job=$!
flow_checks &
flow_job=$!
wait $function_job $flow_job

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
passed=0
failed=0
for name in top-function slice-function xprop slice-place slice-check-bad slice-targets slice-targets-bad slice-early slice-scan top-synth top-early; do
    echo "=== $name"
    if [ ! -f "$logs/$name.status" ]; then
        echo "did not run"
        failed=$((failed + 1))
        continue
    fi
    tail -25 "$logs/$name.log"
    read -r verdict seconds < "$logs/$name.status"
    echo "=== $name: $verdict ($seconds s)"
    if [ "$verdict" = pass ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
