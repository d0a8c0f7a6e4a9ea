#!/usr/bin/env bash
# Newest scanned netlist of afg_port, prepared for simulation. Run: tests/port_netlist.sh OUT_DIR
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?output folder}
mkdir -p "$out"

candidates=()
for stage in final route cts scan; do
    for suffix in v odb; do
        [[ -f build/afg_port/$stage.$suffix ]] && candidates+=("build/afg_port/$stage.$suffix")
    done
done
[[ ${#candidates[@]} -gt 0 ]] || { echo "no final, route, cts or scan netlist in build/afg_port"; exit 1; }
source=$(ls -t "${candidates[@]}" | head -1)
echo "netlist from $source ($(date -r "$source" '+%F %T'))"

if [[ $source == *.odb ]]; then
    echo "read_db $source
write_verilog $out/written.v" > "$out/write.tcl"
    openroad -threads 1 -no_splash -exit "$out/write.tcl" > "$out/write.log" 2>&1 \
        || { cat "$out/write.log"; exit 1; }
    source=$out/written.v
fi

# The kit has Verilog models of its RVT cells only, and the LVT and SLVT cells have the same functions.
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$source" > "$out/netlist.v"

# Every flop and macro takes the ideal clock, because a zero-delay clock tree races the data between flops.
grep -E '^ *(SDF|DFF|ICG)[A-Za-z0-9]*_ASAP7_75t_R +\S+ +\(' "$out/netlist.v" \
    | awk '{print "force dut." $2 " .CLK = clock;"}' > "$out/clock_pins.svh"
grep -E '^ *fakeram[A-Za-z0-9_]* +\S+ +\(' "$out/netlist.v" \
    | awk '{print "force dut." $2 " .clk = clock;"}' >> "$out/clock_pins.svh"
flops=$(grep -cE '^ *SDF[A-Za-z0-9]*_ASAP7_75t_R ' "$out/netlist.v" || true)
echo "localparam int SCAN_FLOPS = $flops;" > "$out/scan_flops.svh"
echo "$flops scan flops, $(grep -c '^force' "$out/clock_pins.svh") clock pins"
