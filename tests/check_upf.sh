#!/usr/bin/env bash
# Power intent of afg_top against its synthesized netlist and power grid. Run: tests/check_upf.sh [SED_EDIT]
# NETLIST selects another top netlist than build/afg_top/synth.v.
set -euo pipefail
cd "$(dirname "$0")/.."

edit=${1:-}
upf=upf/afg_top.upf
netlist=${NETLIST:-build/afg_top/synth.v}
[[ -n ${FLOW_HOME:-} ]] || { echo "UPF FAIL: FLOW_HOME is not set"; exit 1; }
command -v openroad > /dev/null || { echo "UPF FAIL: openroad is not on the PATH"; exit 1; }
for file in "$upf" "$netlist" build/afg_port/afg_port.lef build/afg_port/afg_port_SS.lib; do
    [[ -f $file ]] || { echo "UPF FAIL: no $file"; exit 1; }
done

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if [[ -n $edit ]]; then
    sed -f "$edit" "$upf" > "$scratch/afg_top.upf"
    cmp -s "$upf" "$scratch/afg_top.upf" && { echo "UPF FAIL: $edit changes nothing"; exit 1; }
    upf=$scratch/afg_top.upf
fi
echo "upf $upf, netlist $netlist"

status=0
UPF=$upf NETLIST=$netlist openroad -threads 1 -no_splash -exit tests/check_upf.tcl > "$scratch/check.log" 2>&1 \
    || status=$?
grep -v '^\[INFO ODB-0' "$scratch/check.log" || true
if [[ $status -ne 0 ]] || ! grep -q '^UPF PASS$' "$scratch/check.log"; then
    grep -q '^UPF FAIL' "$scratch/check.log" || echo "UPF FAIL: the check stopped with status $status"
    exit 1
fi
