#!/usr/bin/env bash
# afg_top timing models read back in sta and compared with flat timing, every mode at every corner
set -u
cd "$(dirname "$0")/.."

fail() {
    echo "views_liberty FAIL: $*"
    exit 1
}

for tool in sta python3 timeout; do
    command -v $tool > /dev/null || fail "$tool is not on the PATH"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

views=${VIEWS_OUT:-build/views}
signoff=${VIEWS_SIGNOFF:-build/signoff}
export VIEWS_PORT_NETLIST=${VIEWS_PORT_NETLIST:-build/afg_port/final.v}
export VIEWS_TOP_NETLIST=${VIEWS_TOP_NETLIST:-build/afg_top/final.v}
out=${VIEWS_CHECK_OUT:-build/checks/views_liberty}
modes=${VIEWS_MODES:-func shift}
corners=${VIEWS_CORNERS:-SS TT FF}
threads=${VIEWS_THREADS:-2}
# the flat session takes about three minutes, so fifteen is a hang
limit=${VIEWS_TIME_LIMIT:-900}
mkdir -p "$out" || fail "can't make $out"

# sta reads its script as it goes, so each session runs a copy that an edit in the checkout can't change.
cp tests/check_views_liberty.tcl "$out/check_views_liberty.tcl" || fail "can't copy the sta script to $out"

# The log must end in the script's verdict; anything else is a crash or a hang.
session() {
    local log=$1
    shift
    timeout "$limit" env "$@" sta -threads "$threads" -no_splash -exit "$out/check_views_liberty.tcl" > "$log" 2>&1
    local status=$?
    local errors
    errors=$(grep -E '^Error' "$log" | head -n 3)
    # A SPEF that names what the netlists lack is of another design or an older run, and only physical cells
    # (fill, taps, decaps) may become black boxes.
    local strays
    strays=$(grep -E '^Warning.*(not found|unknown)' "$log" | grep -v -E 'module (FILLER|TAPCELL|DECAP)\S* not found' \
        | head -n 3)
    if [ $status -eq 124 ]; then
        echo "views_liberty FAIL: timed out after $limit s, see $log"
        return 1
    elif [ -n "$errors" ]; then
        echo "views_liberty FAIL: $errors (see $log)"
        return 1
    elif [ -n "$strays" ]; then
        echo "views_liberty FAIL: $strays (see $log)"
        return 1
    elif [ $status -ne 0 ]; then
        grep -E '^views_liberty FAIL' "$log" || echo "views_liberty FAIL: sta ended with exit $status, see $log"
        return 1
    fi
    return 0
}

failed=0
sessions=0
for corner in $corners; do
    port_spef=$signoff/afg_port/parasitics/$corner.spef
    top_spef=$signoff/afg_top/parasitics/$corner.spef

    # flat slacks of both modes, or those of an earlier run
    table=$out/flat.$corner.txt
    if [ -n "${VIEWS_FLAT_FROM:-}" ]; then
        table=$VIEWS_FLAT_FROM/flat.$corner.txt
        [ -s "$table" ] || fail "$table is missing or empty"
    else
        boundary=$out/boundary.$corner.spef
        python3 tests/flat_spef.py --top "$top_spef" --block "$port_spef" \
            --instances u_port0,u_port1,u_port2,u_port3,u_port4,u_port5,u_port6,u_port7 \
            --out "$boundary" > "$out/boundary.$corner.log" 2>&1 \
            || fail "joining the boundary nets at $corner failed, see $out/boundary.$corner.log"
        rm -f "$table"
        begin=$(date +%s)
        session "$out/flat.$corner.log" VIEWS_STEP=flat VIEWS_CORNER=$corner VIEWS_FLAT_TABLE="$table" \
            VIEWS_PORT_SPEF="$port_spef" VIEWS_TOP_SPEF="$top_spef" VIEWS_BOUNDARY_SPEF="$boundary" \
            || fail "no flat reference at $corner"
        echo "views_liberty: flat run at $corner took $(( $(date +%s) - begin )) s"
    fi

    # each model against them
    for mode in $modes; do
        sessions=$((sessions + 1))
        log=$out/model.$mode.$corner.log
        if session "$log" VIEWS_STEP=model VIEWS_MODE=$mode VIEWS_CORNER=$corner VIEWS_FLAT_TABLE="$table" \
            VIEWS_MODEL="$views/lib/afg_top_${mode}_$corner.lib" VIEWS_WRAPPER="$out/wrapper.$mode.$corner.v"; then
            grep -E '^views_liberty PASS' "$log" || { echo "views_liberty FAIL: no verdict in $log"; failed=$((failed + 1)); }
        else
            failed=$((failed + 1))
        fi
    done
done

if [ $failed -gt 0 ]; then
    fail "$failed of $sessions models failed, logs in $out"
fi
echo "views_liberty PASS: $sessions models, logs in $out"
