#!/usr/bin/env bash
# Memory BIST on the newest afg_port netlist with our macro models. Run: tests/check_mbist.sh [MACRO_MODEL]
# A macro model given here replaces the one of the same module in tb/macros.
set -euo pipefail
cd "$(dirname "$0")/.."

model=${1:-}
out=build/checks/mbist${model:+_$(basename "${model%.*}")}
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
start=$SECONDS

tests/port_netlist.sh "$out/netlist" || { echo "MBIST FAIL: no netlist"; exit 1; }

macros=(tb/macros/*.v)
if [[ -n $model ]]; then
    module=$(sed -nE 's/^module +([A-Za-z0-9_]+).*/\1/p' "$model" | head -1)
    [[ -f tb/macros/$module.v ]] || { echo "MBIST FAIL: $model replaces no model in tb/macros"; exit 1; }
    macros=("$model")
    for file in tb/macros/*.v; do
        [[ $file == "tb/macros/$module.v" ]] || macros+=("$file")
    done
fi
echo "macro models: ${macros[*]}"

# Icarus 12 simulates the kit's flop and clock gate models as X.
version=$(iverilog -V 2>&1 < /dev/null || true)
[[ $version =~ version\ (1[3-9]|[2-9][0-9])\. ]] || { echo "MBIST FAIL: Icarus 13 or later needed"; exit 1; }
libraries=()
for file in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    [[ -f $stdcell/asap7sc7p5t_$file.v ]] || { echo "MBIST FAIL: no kit model $stdcell/asap7sc7p5t_$file.v"; exit 1; }
    libraries+=(-l "$stdcell/asap7sc7p5t_$file.v")
done
iverilog -g2012 -I "$out/netlist" -o "$out/sim.vvp" -s mbist_tb tests/mbist_tb.sv \
    "$out/netlist/netlist.v" "${macros[@]}" "${libraries[@]}" -l "$stdcell/empty.v" \
    > "$out/compile.log" 2>&1 || { grep -v sorry "$out/compile.log" | head -20; echo "MBIST FAIL: compile"; exit 1; }

status=0
timeout 900 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
echo "run time $((SECONDS - start)) s"

if [[ $status -ne 0 ]]; then
    echo "MBIST FAIL: simulator exit status $status"
    exit 1
fi
grep -q '^MBIST PASS$' "$out/sim.log" && ! grep -q 'MBIST FAIL' "$out/sim.log"
