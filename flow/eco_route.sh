#!/usr/bin/env bash
# ============================================================================
# eco_route.sh : repaired top's detailed route, restarted after DRT-1231
# ============================================================================

set -u -o pipefail

# The router can stop on a pin without an access point (DRT-1231), beside a
# new cell, on a net that was not touched, and the session then ends. Each
# such pin is noted, its net's wires are removed, and the route starts again
# from the repaired database.
level=$LEVEL
build_dir=${BUILD_DIR:-build/$level}
attempts=${ECO_ROUTE_ATTEMPTS:-6}
pins=$build_dir/reports/eco_route_pins.txt
: > "$pins"
rm -f "$build_dir/5_eco.odb"

for attempt in $(seq 1 "$attempts"); do
    log=$build_dir/logs/5_eco_route_$attempt.log
    cp flow/eco_route.tcl "$build_dir/logs/5_eco_route.tcl"
    ${OPENROAD:-openroad} -no_splash -exit "$build_dir/logs/5_eco_route.tcl" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && [ -f "$build_dir/5_eco.odb" ]; then
        echo "eco_route: routed in attempt $attempt"
        exit 0
    fi
    pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
        echo "eco_route: attempt $attempt stopped with status $status, see $log"
        exit 1
    fi
    echo "eco_route: attempt $attempt stopped at $pin"
    echo "$pin" >> "$pins"
done
echo "eco_route: no clean route after $attempts attempts"
exit 1
