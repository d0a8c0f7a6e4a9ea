#!/usr/bin/env bash
# Scan shift through every chain of the newest afg_port netlist. Run: tests/check_scan.sh [SED_EDIT]
set -euo pipefail
cd "$(dirname "$0")/.."

edit=${1:-}
out=build/checks/scan${edit:+_$(basename "${edit%.*}")}
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
start=$SECONDS

tests/port_netlist.sh "$out/netlist" || { echo "SCAN FAIL: no netlist"; exit 1; }
netlist="$out/netlist/netlist.v"
if [[ -n $edit ]]; then
    sed -f "$edit" "$netlist" > "$out/netlist.v"
    cmp -s "$netlist" "$out/netlist.v" && { echo "SCAN FAIL: $edit changes nothing"; exit 1; }
    netlist=$out/netlist.v
fi

# Icarus 12 simulates the kit's flop and clock gate models as X.
version=$(iverilog -V 2>&1 < /dev/null || true)
[[ $version =~ version\ (1[3-9]|[2-9][0-9])\. ]] || { echo "SCAN FAIL: Icarus 13 or later needed"; exit 1; }
libraries=()
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    [[ -f $stdcell/asap7sc7p5t_$file.v ]] || { echo "SCAN FAIL: no kit model $stdcell/asap7sc7p5t_$file.v"; exit 1; }
    libraries+=(-l "$stdcell/asap7sc7p5t_$file.v")
done
iverilog -g2012 -I "$out/netlist" -o "$out/sim.vvp" -s scan_tb tests/scan_tb.sv "$netlist" \
    tb/macros/*.v "${libraries[@]}" -l "$stdcell/empty.v" > "$out/compile.log" 2>&1 \
    || { grep -v sorry "$out/compile.log" | head -20; echo "SCAN FAIL: compile"; exit 1; }

status=0
timeout 900 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
echo "run time $((SECONDS - start)) s"

if [[ $status -ne 0 ]]; then
    echo "SCAN FAIL: simulator exit status $status"
    exit 1
fi
grep -q '^SCAN PASS$' "$out/sim.log" && ! grep -q 'SCAN FAIL' "$out/sim.log"
