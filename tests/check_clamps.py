#!/usr/bin/env python3
# Isolation of the partition outputs in a top netlist. Run: tests/check_clamps.py NETLIST [SED_EDIT]
import gzip
import json
import os
import re
import subprocess
import sys
from itertools import product
from pathlib import Path

PASS_THROUGH = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$|^INVx\w*_ASAP7_75t_\w+$")
CLAMP = re.compile(r"^AND2x\w+_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
failures = []
enable_sources = {}


def fail(message):
    failures.append(message)
    if len(failures) <= 30:
        print(f"CLAMPS FAIL: {message}")


def read_netlist(netlist, out_dir):
    if "FLOW_HOME" not in os.environ:
        raise SystemExit("CLAMPS FAIL: FLOW_HOME is not set")
    liberty = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    libraries = sorted(liberty.glob("asap7sc7p5t_*_SS_*.lib*"))
    if not libraries:
        raise SystemExit(f"CLAMPS FAIL: no Liberty in {liberty}")
    script = [f"read_liberty -lib {lib}" for lib in libraries]
    # Physical cells of a placed netlist have no Liberty, so the hierarchy is not checked and every cell that
    # connects a pin without a known direction is an error below.
    script += ["read_verilog -lib rtl/afg_port.v", f"read_verilog {netlist}", "hierarchy -top afg_top",
               f"write_json {out_dir}/netlist.json"]
    with open(out_dir / "yosys.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=log, stderr=log).returncode:
            raise SystemExit(f"CLAMPS FAIL: Yosys could not read {netlist}, see {out_dir}/yosys.log")
    return json.load(open(out_dir / "netlist.json")), libraries


def cell_function(cell_type, libraries, cache):
    # Liberty function of the single output of a cell, as a Python expression over its input pins
    if cell_type not in cache:
        for lib in libraries:
            text = (gzip.open if lib.suffix == ".gz" else open)(lib, "rt").read()
            start = text.find(f"cell ({cell_type})")
            if start < 0:
                start = text.find(f'cell ("{cell_type}")')
            if start >= 0:
                function = re.search(r'function\s*:\s*"([^"]+)"', text[start:]).group(1)
                cache[cell_type] = (function.replace("!", " not ").replace("*", " and ")
                                    .replace("+", " or ").replace("^", " != "))
                break
        else:
            raise SystemExit(f"CLAMPS FAIL: no Liberty function for {cell_type}")
    return cache[cell_type]


def enable_fault(enable, cells, drivers, top_inputs, libraries, function_cache):
    # None when the net is an iso_open flop of the sequencer ORed with test_mode, else what it is instead
    if not isinstance(enable, int):
        return f"tied to {enable}"
    leaves = {}
    cone = set()
    front = [enable]
    while front:
        net = front.pop()
        if net in leaves or net in cone:
            continue
        if net in top_inputs:
            leaves[net] = ("port", top_inputs[net])
            continue
        if net not in drivers:
            return f"undriven net {net} in its cone"
        name, pin = drivers[net]
        cell = cells[name]
        if FLOP.match(cell["type"]) or cell["type"] == "afg_port":
            leaves[net] = ("flop", name.lstrip("\\"), pin)
            continue
        cone.add(net)
        front.extend(b for p, bs in cell["connections"].items()
                     if cell["port_directions"][p] == "input" for b in bs if isinstance(b, int))
    flops = [leaf for leaf in leaves.values() if leaf[0] == "flop"]
    ports = [leaf[1] for leaf in leaves.values() if leaf[0] == "port"]
    if ports != ["test_mode"] or len(flops) != 1 or "iso_open" not in flops[0][1]:
        return "from " + ", ".join(sorted(str(leaf[1]) for leaf in leaves.values()))

    # Truth table over the flop's output and test_mode. The flop may store either polarity, so its output must
    # decide the enable while test_mode is low, and test_mode high must open the clamp.
    table = {}
    for output, test_mode in product((0, 1), repeat=2):
        values = {net: test_mode if leaf[0] == "port" else output for net, leaf in leaves.items()}

        def value(net):
            if net not in values:
                name, pin = drivers[net]
                cell = cells[name]
                inputs = {p: value(bs[0]) if isinstance(bs[0], int) else int(bs[0])
                          for p, bs in cell["connections"].items() if cell["port_directions"][p] == "input"}
                values[net] = int(bool(eval(cell_function(cell["type"], libraries, function_cache), {}, inputs)))
            return values[net]

        table[output, test_mode] = value(enable)
    if table[0, 1] != 1 or table[1, 1] != 1 or table[0, 0] == table[1, 0]:
        return f"enable {table} over ({flops[0][1]}.{flops[0][2]}, test_mode) is no OR with test_mode"
    enable_sources[enable] = f"{flops[0][1]}.{flops[0][2]} and test_mode"
    return None


def main():
    netlist = Path(sys.argv[1])
    out_dir = Path("build/checks/clamps" + (f"_{Path(sys.argv[2]).stem}" if len(sys.argv) > 2 else ""))
    out_dir.mkdir(parents=True, exist_ok=True)
    if not netlist.is_file():
        raise SystemExit(f"CLAMPS FAIL: no netlist {netlist}")
    print(f"netlist {netlist}")
    if len(sys.argv) > 2:
        edited = out_dir / "netlist.v"
        with open(edited, "w") as copy:
            subprocess.run(["sed", "-f", sys.argv[2], str(netlist)], stdout=copy, check=True)
        if subprocess.run(["cmp", "-s", str(netlist), str(edited)]).returncode == 0:
            raise SystemExit(f"CLAMPS FAIL: {sys.argv[2]} changes nothing in {netlist}")
        netlist = edited

    design, libraries = read_netlist(netlist, out_dir)
    top = design["modules"]["afg_top"]
    cells = top["cells"]

    # drivers and loads of every bit
    drivers = {}
    loads = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if pin not in directions:
                raise SystemExit(f"CLAMPS FAIL: no direction for {cell['type']}.{pin}")
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions[pin] == "output":
                    drivers[bit] = (name, pin)
                else:
                    loads.setdefault(bit, []).append((name, pin))
    top_inputs = {}
    top_outputs = set()
    for port, info in top["ports"].items():
        for index, bit in enumerate(info["bits"]):
            if info["direction"] == "input":
                top_inputs[bit] = port if len(info["bits"]) == 1 else f"{port}[{index}]"
            else:
                top_outputs.add(bit)

    partitions = sorted(name for name, cell in cells.items() if cell["type"] == "afg_port")
    if [p.lstrip("\\") for p in partitions] != [f"u_port{i}" for i in range(8)]:
        fail(f"expected u_port0 to u_port7, found {partitions}")

    # every load of a partition output, through buffers and inverters, is one input of a clamp
    enables = {}
    faults = {}
    function_cache = {}
    for partition in partitions:
        cell = cells[partition]
        checked = 0
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "output":
                continue
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                checked += 1
                where = f"{partition.lstrip(chr(92))}.{pin}[{index}]"
                if bit in top_outputs:
                    fail(f"{where} drives a top output directly")
                front = [bit]
                seen = set()
                while front:
                    net = front.pop()
                    if net in seen:
                        continue
                    seen.add(net)
                    if net != bit and net in top_outputs:
                        fail(f"{where} reaches a top output through buffers only")
                    for load_name, load_pin in loads.get(net, []):
                        load = cells[load_name]
                        if PASS_THROUGH.match(load["type"]):
                            front.extend(b for p, bs in load["connections"].items()
                                         if load["port_directions"][p] == "output" for b in bs)
                        elif CLAMP.match(load["type"]) and load_pin in ("A", "B"):
                            other = load["connections"]["B" if load_pin == "A" else "A"][0]
                            if other not in faults:
                                faults[other] = enable_fault(other, cells, drivers, top_inputs, libraries,
                                                             function_cache)
                            if faults[other] is None:
                                enables.setdefault(other, set()).add(partition)
                            else:
                                fail(f"{where} reaches AND2 {load_name.lstrip(chr(92))}.{load_pin}, whose other "
                                     f"input is no clamp enable ({faults[other]})")
                        else:
                            fail(f"{where} reaches {load['type']} {load_name.lstrip(chr(92))}.{load_pin} "
                                 f"without a clamp")
        print(f"{partition.lstrip(chr(92))}: {checked} output bits")

    names = {}
    for name, net in top["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if net["hide_name"] == 0 or bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"
    for enable, users in sorted(enables.items(), key=lambda item: str(item[0])):
        print(f"clamp enable {names.get(enable, enable)} from {enable_sources[enable]}, used by "
              + ", ".join(sorted(p.lstrip(chr(92)) for p in users)))

    if len(enables) < len(partitions):
        print(f"note: {len(partitions)} partitions share {len(enables)} clamp enable net(s)")
    if failures:
        print(f"CLAMPS FAIL: {len(failures)} failures")
        sys.exit(1)
    print("CLAMPS PASS")


if __name__ == "__main__":
    main()
