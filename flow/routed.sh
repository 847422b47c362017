#!/bin/sh
# ======================================================================
# routed.sh
# Routing stage that may end with router violations
# ======================================================================
# With ROUTE_ALLOW_DRC=1 a stage whose only failure is violations left by
# the detailed router passes, so that its layout reaches the decks, which
# report each violation. The database is the same either way.
log=$(mktemp)
result=$(mktemp)
{ openroad -no_splash -exit "$1" 2>&1; echo $? > "$result"; } | tee "$log"
status=$(cat "$result")
if [ "$status" -ne 0 ] && [ "${ROUTE_ALLOW_DRC:-0}" = 1 ] && grep -q "violations left" "$log"; then
    echo "router violations allowed (ROUTE_ALLOW_DRC=1)"
    status=0
fi
# The finish stage's antenna check fails on the wires that the router left
# open or short. With ROUTE_ALLOW_DRC=1 a finish stage whose only failure is
# that check passes too; its report stays beside the stage's outputs.
if [ "$status" -ne 0 ] && [ "${ROUTE_ALLOW_DRC:-0}" = 1 ] && grep -q "^FAIL antennas" "$log" \
        && ! grep "^FAIL " "$log" | grep -qv "^FAIL antennas"; then
    echo "antenna violations of a route with router violations allowed (ROUTE_ALLOW_DRC=1)"
    status=0
fi
rm -f "$log" "$result"
exit "$status"
