#!/usr/bin/env bash
# Memory BIST of the chip's 64 macros: an afg_top netlist with the final afg_port netlist and our macro models.
# Run: tests/check_mbist_top.sh [TOP_NETLIST] [MACRO_MODEL [u_portN]], where TOP_NETLIST defaults to
# build/afg_top/final.v and a macro model replaces the one of the same module in one partition (u_port5 unless named).
set -euo pipefail

netlist=build/afg_top/final.v
model=
partition=
for argument in "$@"; do
    case $argument in
        u_port[0-7]) partition=$argument ;;
        *.v)
            if grep -qE '^module +fakeram' "$argument" 2> /dev/null; then
                model=$(realpath -m "$argument")
            else
                netlist=$(realpath -m "$argument")
            fi ;;
        *) echo "MBIST FAIL: unknown argument $argument"; exit 1 ;;
    esac
done
[[ -n $partition && -z $model ]] && { echo "MBIST FAIL: $partition named without a macro model"; exit 1; }
[[ -n $model && -z $partition ]] && partition=u_port5
cd "$(dirname "$0")/.."
source tests/chip_sim.sh

label=MBIST
out=build/checks/mbist_top${model:+_$(basename "${model%.*}")_$partition}
start_check

macros=(tb/macros/*.v)
module=
if [[ -n $model ]]; then
    [[ -f $model ]] || fail "no macro model $model"
    module=$(sed -nE 's/^module +([A-Za-z0-9_]+).*/\1/p' "$model" | head -1)
    [[ -f tb/macros/$module.v ]] || fail "$model replaces no model in tb/macros"
    sed -E "s/^module +$module\b/module ${module}_case/" "$model" > "$out/sim/${module}_case.v"
    macros+=("$out/sim/${module}_case.v")
    echo "$partition takes $module from $model"
fi

# ideal clocks
# A zero-delay clock tree races the data between flops, so every flop, clock gate and macro of the top is wired
# straight to the clock port that its tree starts from, and every one of a partition to the partition's clock pin.
# The partitions take their clock from the top's clock gates, which the power sequencer opens. Physical cells are
# dropped, and LVT and SLVT cells become RVT, whose functions are the same. The partition is marked as a
# hierarchical block, so that Verilator builds it once for all eight instances, and a monitor of the test's
# accesses is placed next to each of its macros.
prepare_netlists "$netlist" "$port_netlist" "$out/sim" "$partition" "$module" <<'EOF'
import re
import sys

from chip_netlist import CLOCKED, ideal_clocks

MACRO = {"fakeram_256x128": (256, 128), "fakeram7_64x256": (64, 256)}


def fail(message):
    sys.exit(f"MBIST FAIL: {message}")


def clock_pin(cell):
    if cell in MACRO:
        return "clk"
    return "CLK" if CLOCKED.match(cell) else None


def prepare(path, module, roots):
    macros = []

    def monitor(cell, name, pins, root):
        if cell not in MACRO:
            return ""
        words, bits = MACRO[cell]
        macros.append(cell)
        instance = name.rstrip() if name.startswith("\\") else "\\" + name
        # Each connection ends in a space: the pin parser strips it, and an escaped net name (such as
        # \u_engine_dstport.topk_we in P18's netlist) runs on to the next white space.
        return (f" mbist_macro_monitor #(.WORDS({words}), .BITS({bits})) {instance}.monitor "
                f"(.clk({root}), .run(mbist_start), .ce({pins['ce_in']} ), .we({pins['we_in']} ), "
                f".addr({pins['addr_in']} ), .data({pins['wd_in']} ));\n")

    result, _ = ideal_clocks(path, module, roots, fail, clock_pin, monitor)
    return result, macros


top, _ = prepare(sys.argv[1], "afg_top", {"core_clk", "host_clk"})
port, macros = prepare(sys.argv[2], "afg_port", {"core_clk"})
ports = re.findall(r"^ afg_port (u_port\d+) ?\(", top, re.M)
if sorted(ports) != [f"u_port{i}" for i in range(8)]:
    fail(f"the top netlist has partitions {', '.join(ports) or 'none'}, not u_port0 to u_port7")
if sorted(macros) != sorted(list(MACRO) * 4):
    fail(f"the partition netlist has macros {', '.join(sorted(macros))}, not four of each kind")

# A replaced macro model goes into one partition only, which then becomes a module of its own.
partition, module = sys.argv[4], sys.argv[5]
if partition:
    case = re.sub(r"^module afg_port\b", "module afg_port_case", port, flags=re.M)
    case, replaced = re.subn(rf"^ {module} ", f" {module}_case ", case, flags=re.M)
    top, moved = re.subn(rf"^ afg_port {partition}\b", f" afg_port_case {partition}", top, flags=re.M)
    if not replaced or moved != 1:
        fail(f"{module} in {partition} could not be replaced")
    port += case
    print(f"{partition}: {replaced} macros of {module} replaced")
open(f"{sys.argv[3]}/top.v", "w").write(top)
open(f"{sys.argv[3]}/port.v", "w").write(port)
print(f"{len(ports)} partitions of {len(macros)} macros")
EOF

build_simulation 2400 tests/mbist_top_tb.sv "${macros[@]}"
run_simulation
grep -q '^flags pass' "$out/sim.log" || fail "no pass line of the flags in $out/sim.log"

# every macro of every partition reports its accesses once
for port in 0 1 2 3 4 5 6 7; do
    count=$(grep -cE "^macro \S*\.u_port$port\.\S*\.monitor:" "$out/sim.log" || true)
    [[ $count -eq 8 ]] || fail "u_port$port: $count macro monitors report, not 8"
done
echo "MBIST PASS"
