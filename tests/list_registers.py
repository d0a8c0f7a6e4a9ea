#!/usr/bin/env python3
# Hierarchical register names of afg_top, from a Yosys JSON dump after proc. Run: list_registers.py DESIGN.json OUT_DIR
import json
import re
import sys
from pathlib import Path

KIT_FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$dffsr", "$dffsre"}


def declaration(source, cache):
    # Yosys keeps no reg flag, so the declaration line decides between a reg, a loop variable and a wire alias.
    match = re.match(r"(.+):(\d+)\.", source.split("|")[0])
    if not match:
        return None
    path, line = match.group(1), int(match.group(2))
    if path not in cache:
        cache[path] = Path(path).read_text().splitlines()
    found = re.search(r"\b(reg|integer)\b", cache[path][line - 1])
    return found.group(1) if found else None


def module_registers(module, cache):
    flop_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOPS:
            flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    names = []
    for name, net in module["netnames"].items():
        if net["hide_name"] or "$" in name or not flop_bits.intersection(net["bits"]):
            continue
        kind = declaration(net["attributes"].get("src", ""), cache)
        if kind == "reg":
            names.append(name)
        elif kind == "integer":
            flop_bits -= set(net["bits"])
    # Flops that only hidden or $-names name are Yosys's own, such as the registered write port of a memory
    # or the variables of a function called in a clocked block.
    visible = {bit for name, net in module["netnames"].items() if not net["hide_name"] and "$" not in name
               for bit in net["bits"]}
    missing = (flop_bits & visible) - {bit for name in names for bit in module["netnames"][name]["bits"]}
    if missing:
        raise SystemExit(f"flop bits without a reg name in a module: {sorted(missing)[:8]}")
    return names


def walk(modules, type_name, path, cache, out):
    module = modules[type_name]
    for name in module_registers(module, cache):
        out.append(("reg", path + [name], None))
    for name, memory in module.get("memories", {}).items():
        out.append(("mem", path + [name], memory["size"]))
    for name, cell in module["cells"].items():
        if KIT_FLOP.match(cell["type"]):
            out.append(("cell", path + [name, "QN"], None))
        if cell["type"] in modules and modules[cell["type"]]["cells"] is not None and \
                not modules[cell["type"]].get("attributes", {}).get("blackbox"):
            walk(modules, cell["type"], path + [name], cache, out)


def reference(path):
    # Generate-block names such as g_slice[0].valid_q are already hierarchical.
    return "dut." + ".".join(part.lstrip("\\") for part in path)


def main():
    design = json.load(open(sys.argv[1]))
    out_dir = Path(sys.argv[2])
    modules = design["modules"]
    cache = {}
    found = []
    walk(modules, "afg_top", [], cache, found)

    partition = re.compile(r"u_port[0-7]$")
    deposits = []
    samples = []
    for kind, path, size in found:
        inside = partition.match(path[0]) is not None
        if kind == "mem":
            if not inside:
                raise SystemExit(f"memory outside the partitions: {reference(path)}")
            deposits.append(f"for (int a = 0; a < {size}; a++) {reference(path)}[a] = 'x;")
        elif inside and kind == "cell":
            raise SystemExit(f"kit flop in a partition, which the power cycle cannot load with X: {reference(path)}")
        elif inside:
            deposits.append(f"{reference(path)} = 'x;")
        else:
            samples.append(f'note({len(samples)}, "{reference(path)[4:]}", $isunknown({reference(path)}));')

    ports = {path[0] for kind, path, size in found if partition.match(path[0])}
    if len(ports) != 8 or not samples:
        raise SystemExit(f"expected registers in 8 partitions and the top, found {len(ports)} partitions, "
                         f"{len(samples)} always-on registers")
    (out_dir / "partition_deposit.svh").write_text("\n".join(deposits) + "\n")
    (out_dir / "always_on.svh").write_text("\n".join(samples) + "\n")
    (out_dir / "always_on_count.svh").write_text(f"localparam int ALWAYS_ON = {len(samples)};\n")
    print(f"{len(deposits)} partition registers and memories, {len(samples)} always-on registers")


if __name__ == "__main__":
    main()
