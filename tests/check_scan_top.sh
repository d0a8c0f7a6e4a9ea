#!/usr/bin/env bash
# Scan shift through every chain of the chip: an afg_top netlist with the final afg_port netlist.
# Run: tests/check_scan_top.sh [TOP_NETLIST] [SED_EDIT], where TOP_NETLIST defaults to build/afg_top/final.v
# and a file ending in .sed edits the top netlist.
set -euo pipefail

netlist=build/afg_top/final.v
edit=
for argument in "$@"; do
    if [[ $argument == *.sed ]]; then
        edit=$(realpath -m "$argument")
    else
        netlist=$(realpath -m "$argument")
    fi
done
cd "$(dirname "$0")/.."

out=build/checks/scan_top${edit:+_$(basename "${edit%.*}")}
rm -rf "$out"
mkdir -p "$out/sim"
start=$SECONDS

fail() {
    echo "SCAN FAIL: $*"
    exit 1
}

[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
for tool in python3 yosys verilator; do
    command -v $tool > /dev/null || fail "$tool not found"
done
port_netlist=build/afg_port/final.v
for file in "$netlist" "$port_netlist"; do
    [[ -f $file ]] || fail "no netlist $file"
    echo "netlist $file ($(date -r "$file" '+%F %T'))"
done

top=$netlist
if [[ -n $edit ]]; then
    sed -f "$edit" "$netlist" > "$out/edited.v"
    cmp -s "$netlist" "$out/edited.v" && fail "$edit changes nothing"
    top=$out/edited.v
fi

# ideal clocks
# A zero-delay clock tree races the data between flops, so every flop and clock gate of the top is wired straight
# to the clock port that its tree starts from, and every one of a partition to the partition's clock pin. The
# partitions then take their clock from the top's clock gates, which test_mode must hold open. Physical cells
# are dropped, and LVT and SLVT cells become RVT, whose functions are the same. The partition is marked as a
# hierarchical block, so that Verilator builds it once for all eight instances.
python3 - "$top" "$port_netlist" "$out/sim" 2>&1 <<'EOF' || fail "netlist preparation"
import re
import sys

INSTANCE = re.compile(r"^ ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w$]*) ?\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_R$")
CLOCKED = re.compile(r"^(SDF|DFF|ICG)\w*_ASAP7_75t_R$")


def ideal_clocks(path, module, roots):
    text = open(path).read()
    if not re.search(rf"^module {module}\b", text, re.M):
        sys.exit(f"SCAN FAIL: {path} holds no module {module}")
    instances = []
    driver = {}
    for match in INSTANCE.finditer(text):
        cell = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", match.group(1))
        pins = dict(PIN.findall(match.group(3)))
        instances.append((match, cell, pins))
        if PASS_THROUGH.match(cell) and "Y" in pins:
            driver[pins["Y"]] = (cell, pins.get("A"))

    def root_of(net, name):
        seen = set()
        inverted = False
        while net not in roots:
            if net not in driver or net in seen:
                sys.exit(f"SCAN FAIL: {module} {name.strip()}: clock net {net} does not trace back to "
                         f"{' or '.join(sorted(roots))} through buffers and inverters")
            seen.add(net)
            inverted ^= "INV" in driver[net][0]
            net = driver[net][1]
        if inverted:
            sys.exit(f"SCAN FAIL: {module} {name.strip()} takes the falling edge of {net}")
        return net

    pieces = []
    position = 0
    scan_flops = 0
    for match, cell, pins in instances:
        pieces.append(text[position:match.start()])
        position = match.end()
        body = match.group(3)
        if not body.strip():
            continue
        if CLOCKED.match(cell):
            if "CLK" not in pins:
                sys.exit(f"SCAN FAIL: {module} {match.group(2).strip()} has no clock pin")
            root = root_of(pins["CLK"], match.group(2))
            body = re.sub(r"\.CLK\(\s*.*?\s*\)(?=\s*(,|$))", f".CLK({root})", body, flags=re.S)
            if cell.startswith("DFF"):
                sys.exit(f"SCAN FAIL: {module} {match.group(2).strip()} is a {cell}, which has no scan input")
            scan_flops += cell.startswith("SDF")
        pieces.append(f" {cell} {match.group(2)}({body});\n")
    pieces.append(text[position:])
    result = "".join(pieces)
    if module == "afg_port":
        header = re.search(r"^module afg_port\b.*?\);\n", result, re.M | re.S).end()
        result = result[:header] + " /*verilator hier_block*/\n" + result[header:]
    return result, scan_flops, len(re.findall(r"^ afg_port ", text, re.M))


top, top_flops, ports = ideal_clocks(sys.argv[1], "afg_top", {"core_clk", "host_clk"})
port, port_flops, _ = ideal_clocks(sys.argv[2], "afg_port", {"core_clk"})
if ports != 8:
    sys.exit(f"SCAN FAIL: the top netlist has {ports} afg_port instances, not 8")
open(f"{sys.argv[3]}/top.v", "w").write(top)
open(f"{sys.argv[3]}/port.v", "w").write(port)
with open(f"{sys.argv[3]}/scan_flops.svh", "w") as header:
    header.write(f"localparam int TOP_FLOPS = {top_flops};\n")
    header.write(f"localparam int PORTS = {ports};\n")
    header.write(f"localparam int PORT_FLOPS = {port_flops};\n")
print(f"{top_flops} top scan flops, {ports} partitions of {port_flops}")
EOF

# cell models
tests/chip_cells.sh "$out/sim" "$out/cells.log" > "$out/cells.out" 2>&1 || fail "cell models: $(cat "$out/cells.out")"

# Verilator on three threads. The C++ is built by one job, because parallel jobs of the hierarchical build make
# the partition's library twice at once and corrupt it, and without optimization, which halves the build.
timeout 1800 verilator --binary --verilate-jobs 3 --build-jobs 1 --hierarchical -CFLAGS -O0 \
    --top-module scan_top_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -I"$out/sim" \
    --Mdir "$out/obj" -o scan_top_sim tests/scan_top_tb.sv "$out/sim/top.v" "$out/sim/port.v" "$out/sim/cells.v" \
    "$out/sim/clock_gates.v" tb/macros/*.v > "$out/compile.log" 2>&1 \
    || { grep '%Error' "$out/compile.log" | head -20; fail "compile, see $out/compile.log"; }
echo "build time $((SECONDS - start)) s"

status=0
timeout 900 "$out/obj/scan_top_sim" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
echo "run time $((SECONDS - start)) s"

[[ $status -eq 124 ]] && fail "simulation timed out after 900 s"
[[ $status -eq 0 ]] || fail "simulator exit status $status"
grep -q 'SCAN FAIL' "$out/sim.log" && exit 1
grep -q '^SCAN PASS$' "$out/sim.log" || fail "no SCAN PASS line in $out/sim.log"
