#!/usr/bin/env bash
# Four-state run of afg_top from resets of minimum length. Run: tests/check_fourstate.sh [PLUSARGS_FILE]
set -euo pipefail
cd "$(dirname "$0")/.."

args_file=${1:-}
name=fourstate${args_file:+_$(basename "${args_file%.*}")}
out=build/checks/$name
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
mkdir -p "$out"
start=$SECONDS

# kit cells that the RTL instantiates, with the primitives they use
# Icarus 12 simulates the kit's flop and clock gate models as X.
version=$(iverilog -V 2>&1 < /dev/null || true)
[[ $version =~ version\ (1[3-9]|[2-9][0-9])\. ]] || { echo "FOURSTATE FAIL: Icarus 13 or later needed"; exit 1; }
libraries=()
for file in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    [[ -f $kit/asap7sc7p5t_$file.v ]] || { echo "FOURSTATE FAIL: no kit model $kit/asap7sc7p5t_$file.v"; exit 1; }
    libraries+=(-l "$kit/asap7sc7p5t_$file.v")
done

iverilog -g2012 -I tests -o "$out/sim.vvp" -s fourstate_tb tests/fourstate_tb.sv rtl/afg_*.v tb/macros/*.v \
    "${libraries[@]}" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FOURSTATE FAIL: compile"; exit 1; }

plusargs=()
[[ -n $args_file ]] && read -r -a plusargs < "$args_file"
status=0
timeout 600 vvp -n "$out/sim.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
echo "run time $((SECONDS - start)) s"

if [[ $status -ne 0 ]]; then
    echo "FOURSTATE FAIL: simulator exit status $status"
    exit 1
fi
grep -q '^FOURSTATE PASS$' "$out/sim.log" && ! grep -q 'FOURSTATE FAIL' "$out/sim.log"
