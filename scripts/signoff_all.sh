#!/usr/bin/env bash
# ======================================================================
# signoff_all.sh
# Both levels to GDS, sign-off and the project's own checks
# ======================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

logs=build/signoff_all
rm -rf "$logs"
mkdir -p "$logs"

# One step: its output goes to a log, and its result to the summary.
results=()
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        results+=("pass $name $((SECONDS - start)) s")
    else
        results+=("FAIL $name $((SECONDS - start)) s")
    fi
    tail -5 "$logs/$name.log"
}

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------
step slice-build make slice-final slice-views
step slice-signoff signoff run signoff/d2d_slice.toml -j 8

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------
# The top's route leaves overflow and router violations (the top route
# record), and ROUTE_ALLOW_DRC=1 takes that layout on to its GDS, where the
# sign-off decks report each violation.
step top-build make top-final ROUTE_ALLOW_DRC=1
step top-signoff signoff run signoff/d2d_adapter.toml -j 8

# ----------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------
step layout openroad -no_splash -exit scripts/check_layout.tcl
step layout-bad bash tests/cases/check_layout_bad.sh
step scan-shift python3 scripts/scan_shift.py --stage final
step scan-shift-bad bash tests/cases/scan_shift_bad.sh final
step xprop bash scripts/xprop_reset.sh
step xprop-bad bash tests/cases/xprop_reset_bad.sh
step flat-timing sta -no_splash -exit scripts/flat_timing.tcl
step flat-clock sta -no_splash -exit scripts/flat_clock.tcl
step flat-clock-bad bash tests/cases/flat_clock_bad.sh

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------
echo
failed=0
for line in "${results[@]}"; do
    echo "$line"
    case $line in
        FAIL*) failed=$((failed + 1)) ;;
    esac
done
echo "$failed failed"
[ "$failed" -eq 0 ]
