#!/usr/bin/env bash
# Cell models for the chip-wide Verilator checks. Run: tests/chip_cells.sh SIM_FOLDER LOG
# Verilator cannot run the kit's Verilog models, whose flops take their inputs from timing checks, so the models
# come from the kit's Liberty. Yosys leaves out the clock gates there, which get the latch model below.
set -euo pipefail
cd "$(dirname "$0")/.."
sim=$1
log=$2

libraries=()
for file in AO_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz OA_RVT_TT_nldm_211120.lib.gz \
        SIMPLE_RVT_TT_nldm_211120.lib.gz SEQ_RVT_TT_nldm_220123.lib; do
    library=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_$file
    [[ -f $library ]] || { echo "no kit Liberty $library"; exit 1; }
    libraries+=("$library")
done
script="read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $sim/cells.v"
timeout 600 yosys -q -l "$log" -p "$script" > /dev/null 2>&1 || { echo "Yosys failed, see $log"; exit 1; }
for cell in $(grep -ohE '^ ICG\w*_ASAP7_75t_R ' "$sim/top.v" "$sim/port.v" | sort -u); do
    sed "s/CELL/$cell/" <<'MODEL'
module CELL (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(*)
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL
done > "$sim/clock_gates.v"
