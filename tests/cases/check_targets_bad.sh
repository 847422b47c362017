#!/usr/bin/env bash
# ======================================================================
# check_targets_bad.sh
# The target check must fail on a damaged slice
# ======================================================================
set -uo pipefail

cd "$(dirname "$0")/../.."

scratch=build/d2d_slice/targets_bad
mkdir -p "$scratch"

# One retry macro turned R0, one slot pin moved to the south edge, the
# landing column raised and one RDI pin moved under the retry column
openroad -no_splash -exit tests/cases/damage_slice.tcl > "$scratch/damage.log" 2>&1 || {
    tail -5 "$scratch/damage.log"
    exit 1
}

TARGETS_DB=$scratch/damaged.odb openroad -no_splash -exit scripts/check_targets.tcl > "$scratch/check.log" 2>&1
status=$?
grep "TARGETS FAIL" "$scratch/check.log"
if [ "$status" -eq 0 ]; then
    echo "the target check passed a damaged slice"
    exit 1
fi
for expected in "retry macros are MY" "is not on the north edge" "landing column starts" "stands under a memory column"; do
    grep -q "$expected" "$scratch/check.log" || { echo "missed: $expected"; exit 1; }
done
