#!/usr/bin/env bash
# Detailed route of an ECO. A route that stops on a pin without an access point (DRT-1231) leaves its session
# broken, so the cell's nets lose their wires in a new session and the route runs again, at most four times.
set -o pipefail
level=$1
stage=${ECO_STAGE:-eco}
threads=${ECO_THREADS:-8}
for attempt in 1 2 3 4; do
    log=build/$level/${stage}_route_$attempt.log
    if LEVEL=$level ECO_STAGE=$stage openroad -threads $threads -no_splash -exit flow/lib/eco_route.tcl 2>&1 | tee "$log"; then
        exit 0
    fi
    pin=$(grep -o 'Pin [^ ]* does not have access point' "$log" | tail -1 | cut -d' ' -f2)
    if [[ -z $pin ]]; then
        echo "eco: detailed route failed, see $log"
        exit 1
    fi
    LEVEL=$level ECO_STAGE=$stage INSTANCE=${pin%/*} openroad -threads 4 -no_splash -exit flow/lib/eco_free.tcl 2>&1 \
        | tee "build/$level/${stage}_free_$attempt.log" || exit 1
done
echo "eco: no clean route after four attempts"
exit 1
