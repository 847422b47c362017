#!/usr/bin/env bash
# ======================================================================
# check_place_bad.sh
# The placement check must fail on untimed shift endpoints
# ======================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."

scratch=build/d2d_slice/check_place_bad
rm -rf "$scratch"
mkdir -p "$scratch"

# Shift mode with scan_en held at the port again, which stops the clock at
# every gate
cp constraints/d2d_slice.func.sdc "$scratch/"
{
    cat constraints/d2d_slice.scan_shift.sdc
    echo "set_case_analysis 1 [get_ports scan_en]"
} > "$scratch/d2d_slice.scan_shift.sdc"

CHECK_CONSTRAINTS=$scratch DESIGN=d2d_slice BUILD_DIR=build/d2d_slice FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} THREADS=4 \
    openroad -no_splash -exit flow/check_place.tcl > "$scratch/check.log" 2>&1
status=$?
grep "^FAIL" "$scratch/check.log"
if [ "$status" -eq 0 ]; then
    echo "the placement check passed a shift mode that leaves the gated flops untimed"
    exit 1
fi
grep -q "^FAIL scan_shift: unconstrained endpoints" "$scratch/check.log" \
    || { echo "missed: unconstrained endpoints in scan_shift"; exit 1; }
if grep "^FAIL" "$scratch/check.log" | grep -qv "scan_shift"; then
    echo "failed for another cause than the shift mode"
    exit 1
fi
echo "the placement check failed as expected"
