#!/usr/bin/env bash
# Flat timing of afg_top over its partitions in sta, each mode and corner in a session of its own
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "flat_timing FAIL: $*"
    exit 1
}

for tool in sta python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

export FLAT_PORT_NETLIST=${FLAT_PORT_NETLIST:-build/afg_port/final.v}
export FLAT_PORT_SPEF=${FLAT_PORT_SPEF:-build/afg_port/final.spef}
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/afg_top/final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/afg_top/final.spef}
export FLAT_OUT=${FLAT_OUT:-build/checks/flat_timing}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-SS FF}
threads=${FLAT_THREADS:-2}
# about two minutes a corner at this size, so ten is a hang
limit=${FLAT_TIME_LIMIT:-600}
for file in "$FLAT_PORT_NETLIST" "$FLAT_PORT_SPEF" "$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$FLAT_OUT" || fail "can't make $FLAT_OUT"

# nets across the partition pins, joined
export FLAT_BOUNDARY_SPEF=$FLAT_OUT/boundary.spef
python3 tests/flat_spef.py --top "$FLAT_TOP_SPEF" --block "$FLAT_PORT_SPEF" \
    --instances u_port0,u_port1,u_port2,u_port3,u_port4,u_port5,u_port6,u_port7 \
    --out "$FLAT_BOUNDARY_SPEF" > "$FLAT_OUT/boundary.log" 2>&1
status=$?
cat "$FLAT_OUT/boundary.log"
[ $status -eq 0 ] || fail "joining the boundary nets failed, see $FLAT_OUT/boundary.log"

# sta reads its script as it goes, so each session runs a copy that an edit in the checkout can't change.
cp tests/flat_timing.tcl "$FLAT_OUT/flat_timing.tcl" || fail "can't copy tests/flat_timing.tcl to $FLAT_OUT"

failed=0
sessions=0
for mode in $modes; do
    for corner in $corners; do
        sessions=$((sessions + 1))
        log=$FLAT_OUT/$mode.$corner.log
        begin=$(date +%s)
        FLAT_MODE=$mode FLAT_CORNER=$corner timeout "$limit" \
            sta -threads "$threads" -no_splash -exit "$FLAT_OUT/flat_timing.tcl" > "$log" 2>&1
        status=$?
        seconds=$(( $(date +%s) - begin ))
        verdict=$(grep -E '^flat_timing (PASS|FAIL)' "$log" | tail -n 1)

        # Only physical cells (fill, taps, decaps) may be black boxes.
        boxes=$(grep -E 'module \S+ not found' "$log" | grep -v -E 'module (FILLER|TAPCELL|DECAP)\S* not found' | head -n 3)
        # A SPEF that names what the netlist lacks is of another design or an older run.
        strays=$(grep -E '^Warning.*(not found|unknown)' "$log" | grep -v -E 'module \S+ not found' | head -n 3)
        errors=$(grep -E '^Error' "$log" | head -n 3)
        if [ $status -eq 124 ]; then
            echo "flat_timing FAIL: $mode at $corner timed out after $limit s, see $log"
            failed=$((failed + 1))
        elif [ -n "$boxes" ] || [ -n "$strays" ] || [ -n "$errors" ]; then
            echo "flat_timing FAIL: $mode at $corner: ${boxes}${strays}${errors} (see $log)"
            failed=$((failed + 1))
        elif [ -z "$verdict" ] || { [ $status -ne 0 ] && [[ $verdict == *PASS* ]]; }; then
            echo "flat_timing FAIL: $mode at $corner ended without a verdict (exit $status), see $log"
            failed=$((failed + 1))
        else
            echo "$verdict ($seconds s)"
            [[ $verdict == *PASS* ]] || failed=$((failed + 1))
        fi
    done
done

if [ $failed -gt 0 ]; then
    fail "$failed of $sessions sessions failed, reports in $FLAT_OUT"
fi
echo "flat_timing PASS: $sessions sessions, reports in $FLAT_OUT"
