#!/usr/bin/env bash
# Power cycle of afg_top with unknown partitions while off. Run: tests/check_powercycle.sh [PLUSARGS_FILE]
set -euo pipefail
cd "$(dirname "$0")/.."

args_file=${1:-}
name=powercycle${args_file:+_$(basename "${args_file%.*}")}
out=build/checks/$name
stdcell=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
liberty=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$out"
start=$SECONDS

# register names from the elaborated RTL, kit cells as black boxes
yosys -q -p "read_liberty -lib $liberty/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz;
    read_liberty -lib $liberty/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib;
    read_verilog -sv $(echo rtl/afg_*.v tb/macros/*.v); hierarchy -check -top afg_top; proc;
    write_json $out/design.json" > "$out/yosys.log" 2>&1 || { cat "$out/yosys.log"; echo "POWERCYCLE FAIL: yosys"; exit 1; }
python3 tests/list_registers.py "$out/design.json" "$out" || { echo "POWERCYCLE FAIL: register list"; exit 1; }

# Icarus 12 simulates the kit's flop and clock gate models as X.
version=$(iverilog -V 2>&1 < /dev/null || true)
[[ $version =~ version\ (1[3-9]|[2-9][0-9])\. ]] || { echo "POWERCYCLE FAIL: Icarus 13 or later needed"; exit 1; }
libraries=()
for file in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
    [[ -f $stdcell/asap7sc7p5t_$file.v ]] || { echo "POWERCYCLE FAIL: no kit model $stdcell/asap7sc7p5t_$file.v"; exit 1; }
    libraries+=(-l "$stdcell/asap7sc7p5t_$file.v")
done
iverilog -g2012 -I "$out" -I tests -o "$out/sim.vvp" -s powercycle_tb tests/powercycle_tb.sv rtl/afg_*.v tb/macros/*.v \
    "${libraries[@]}" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "POWERCYCLE FAIL: compile"; exit 1; }

plusargs=()
[[ -n $args_file ]] && read -r -a plusargs < "$args_file"
status=0
timeout 900 vvp -n "$out/sim.vvp" "${plusargs[@]}" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
echo "run time $((SECONDS - start)) s"

if [[ $status -ne 0 ]]; then
    echo "POWERCYCLE FAIL: simulator exit status $status"
    exit 1
fi
grep -q '^POWERCYCLE PASS$' "$out/sim.log" && ! grep -q 'POWERCYCLE FAIL' "$out/sim.log"
