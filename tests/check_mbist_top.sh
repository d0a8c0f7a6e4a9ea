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

out=build/checks/mbist_top${model:+_$(basename "${model%.*}")_$partition}
rm -rf "$out"
mkdir -p "$out/sim"
start=$SECONDS

fail() {
    echo "MBIST FAIL: $*"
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
python3 - "$netlist" "$port_netlist" "$out/sim" "$partition" "$module" 2>&1 <<'EOF' || fail "netlist preparation"
import re
import sys

INSTANCE = re.compile(r"^ ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w$]*) ?\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_R$")
CLOCKED = re.compile(r"^(SDF|DFF|ICG)\w*_ASAP7_75t_R$")
MACRO = {"fakeram_256x128": (256, 128), "fakeram7_64x256": (64, 256)}


def fail(message):
    sys.exit(f"MBIST FAIL: {message}")


def prepare(path, module, roots):
    text = open(path).read()
    if not re.search(rf"^module {module}\b", text, re.M):
        fail(f"{path} holds no module {module}")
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
                fail(f"{module} {name.strip()}: clock net {net} does not trace back to "
                     f"{' or '.join(sorted(roots))} through buffers and inverters")
            seen.add(net)
            inverted ^= "INV" in driver[net][0]
            net = driver[net][1]
        if inverted:
            fail(f"{module} {name.strip()} takes the falling edge of {net}")
        return net

    pieces = []
    position = 0
    macros = []
    for match, cell, pins in instances:
        pieces.append(text[position:match.start()])
        position = match.end()
        name = match.group(2)
        body = match.group(3)
        if not body.strip():
            continue
        if CLOCKED.match(cell) or cell in MACRO:
            clock_pin = "clk" if cell in MACRO else "CLK"
            if clock_pin not in pins:
                fail(f"{module} {name.strip()} has no clock pin")
            root = root_of(pins[clock_pin], name)
            body = re.sub(rf"\.{clock_pin}\(\s*.*?\s*\)(?=\s*(,|$))", f".{clock_pin}({root})", body, flags=re.S)
        pieces.append(f" {cell} {name}({body});\n")
        if cell in MACRO:
            words, bits = MACRO[cell]
            macros.append(cell)
            monitor = name.rstrip() if name.startswith("\\") else "\\" + name
            pieces.append(f" mbist_macro_monitor #(.WORDS({words}), .BITS({bits})) {monitor}.monitor "
                          f"(.clk({root}), .run(mbist_start), .ce({pins['ce_in']}), .we({pins['we_in']}), "
                          f".addr({pins['addr_in']}), .data({pins['wd_in']}));\n")
    pieces.append(text[position:])
    result = "".join(pieces)
    if module == "afg_port":
        header = re.search(r"^module afg_port\b.*?\);\n", result, re.M | re.S).end()
        result = result[:header] + " /*verilator hier_block*/\n" + result[header:]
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

# cell models
tests/chip_cells.sh "$out/sim" "$out/cells.log" > "$out/cells.out" 2>&1 || fail "cell models: $(cat "$out/cells.out")"

# Verilator on three threads, built as for the chip-wide scan check: one C++ job, because parallel jobs of the
# hierarchical build make the partition's library twice at once, and no optimization, which halves the build.
timeout 2400 verilator --binary --verilate-jobs 3 --build-jobs 1 --hierarchical -CFLAGS -O0 \
    --top-module mbist_top_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$out/obj" -o mbist_top_sim tests/mbist_top_tb.sv "$out/sim/top.v" "$out/sim/port.v" \
    "$out/sim/cells.v" "$out/sim/clock_gates.v" "${macros[@]}" > "$out/compile.log" 2>&1 \
    || { grep '%Error' "$out/compile.log" | head -20; fail "compile, see $out/compile.log"; }
echo "build time $((SECONDS - start)) s"

status=0
timeout 900 "$out/obj/mbist_top_sim" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
echo "run time $((SECONDS - start)) s"

[[ $status -eq 124 ]] && fail "simulation timed out after 900 s"
[[ $status -eq 0 ]] || fail "simulator exit status $status"
grep -q 'MBIST FAIL' "$out/sim.log" && exit 1
grep -q '^flags pass' "$out/sim.log" || fail "no pass line of the flags in $out/sim.log"

# every macro of every partition reports its accesses once
for port in 0 1 2 3 4 5 6 7; do
    count=$(grep -cE "^macro \S*\.u_port$port\.\S*\.monitor:" "$out/sim.log" || true)
    [[ $count -eq 8 ]] || fail "u_port$port: $count macro monitors report, not 8"
done
echo "MBIST PASS"
