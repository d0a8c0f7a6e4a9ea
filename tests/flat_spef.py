#!/usr/bin/env python3
"""Joins the top's and the partitions' parasitics on every net that crosses a partition pin."""
import argparse
import re
import sys

HEADER = {"*SPEF", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT"}
UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


class Net:
    def __init__(self, name):
        self.name = name
        self.conn = []       # (kind, name, direction, rest)
        self.caps = []       # (node, other node or None, farads)
        self.resistors = []  # (node, node, ohms)


def read_spef(path, keep):
    """Design name and the nets for which keep(net) holds, with names resolved and values in F and ohms."""
    names = {}
    design = None
    scale = {"C": None, "R": None}
    nets = []

    def resolve(token):
        if token.startswith("*"):
            head, colon, tail = token.partition(":")
            if head not in names:
                raise SpefError(f"{path}: {token} is not in the name map")
            return names[head] + colon + tail
        return token

    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            try:
                if key == "*DESIGN":
                    design = line.split('"')[1]
                elif key in ("*C_UNIT", "*R_UNIT"):
                    scale[key[1]] = float(words[1]) * UNITS[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                    section = "ports"
                elif key in HEADER and net is None:
                    pass
                elif key == "*D_NET":
                    net = Net(resolve(words[1]))
                    section = "conn"
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key[1:].lower()
                elif key == "*END":
                    if net is None:
                        raise SpefError(f"{path}:{number}: *END outside a net")
                    if keep(net):
                        nets.append(net)
                    net = None
                    section = None
                elif section == "map" and re.fullmatch(r"\*\d+", key) and len(words) == 2:
                    names[key] = words[1]
                elif section == "ports" and not key.startswith("*"):
                    pass
                elif section == "conn" and key in ("*P", "*I"):
                    net.conn.append((key[1], resolve(words[1]), words[2], " ".join(words[3:])))
                elif section == "cap" and len(words) == 3:
                    net.caps.append((resolve(words[1]), None, float(words[2]) * scale["C"]))
                elif section == "cap" and len(words) == 4:
                    net.caps.append((resolve(words[1]), resolve(words[2]), float(words[3]) * scale["C"]))
                elif section == "res" and len(words) == 4:
                    net.resistors.append((resolve(words[1]), resolve(words[2]), float(words[3]) * scale["R"]))
                else:
                    raise SpefError(f"{path}:{number}: unparsed line: {line.strip()}")
            except (IndexError, KeyError, TypeError, ValueError) as error:
                raise SpefError(f"{path}:{number}: unparsed line ({error}): {line.strip()}")
    if net is not None:
        raise SpefError(f"{path} ends inside net {net.name}, so it is cut short")
    if design is None:
        raise SpefError(f"{path}: no *DESIGN line")
    if None in scale.values():
        raise SpefError(f"{path}: no *C_UNIT or *R_UNIT line")
    return design, nets


def split_pin(name):
    instance, _, pin = name.rpartition(":")
    return instance, pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-design", default="afg_top")
    parser.add_argument("--block", required=True)
    parser.add_argument("--block-design", default="afg_port")
    parser.add_argument("--instances", required=True, help="partition instances, comma separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    instances = args.instances.split(",")

    def crosses(net):
        return any(kind == "I" and split_pin(name)[0] in instances for kind, name, _, _ in net.conn)

    def has_port(net):
        return any(kind == "P" for kind, _, _, _ in net.conn)

    top_design, top_nets = read_spef(args.top, crosses)
    block_design, block_nets = read_spef(args.block, has_port)
    if top_design != args.top_design:
        raise SpefError(f"{args.top} is of design {top_design}, not {args.top_design}")
    if block_design != args.block_design:
        raise SpefError(f"{args.block} is of design {block_design}, not {args.block_design}")
    if not top_nets:
        raise SpefError(f"{args.top} has no net on a pin of {args.instances}")
    by_port = {}
    for net in block_nets:
        for kind, name, _, _ in net.conn:
            if kind == "P":
                by_port[name] = net

    joined = 0
    with open(args.out, "w") as out:
        # The grammar wants every header line, in this order.
        out.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "{top_design}"\n*DATE ""\n*VENDOR ""\n*PROGRAM "flat_spef.py"\n'
                  '*VERSION ""\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                  "*BUS_DELIMITER []\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n")
        for top_net in top_nets:
            write_joined(out, top_net, by_port, instances)
            joined += 1
    print(f"flat_spef: {joined} nets joined across {len(instances)} partitions")


def write_joined(out, top_net, by_port, instances):
    """One net of the top with the partition port nets it reaches, as one network."""
    # top side, then each partition port net it reaches
    parts = [("", top_net, {})]
    seen = set()
    for kind, name, _, _ in top_net.conn:
        instance, pin = split_pin(name)
        if kind != "I" or instance not in instances:
            continue
        block_net = by_port.get(pin)
        if block_net is None or (instance, block_net.name) in seen:
            continue
        seen.add((instance, block_net.name))
        parts.append((instance + "/", block_net, {}))

    # The timer looks a network up by the highest net that a pin connects to, which is the top's net.
    name = top_net.name

    count = [0]

    def subnode():
        count[0] += 1
        return f"{name}:{count[0]}"

    # Each partition pin becomes one inner node, shared by both sides.
    junction = {}
    for kind, pin, _, _ in top_net.conn:
        instance, port = split_pin(pin)
        if kind == "I" and instance in instances:
            junction[(instance + "/", port)] = subnode()

    pins = []
    for prefix, net, local in parts:
        for kind, pin, direction, rest in net.conn:
            instance, port = split_pin(pin)
            if not prefix and kind == "I" and instance in instances:
                local[pin] = junction[(instance + "/", port)]
            elif prefix and kind == "P":
                local[pin] = junction.get((prefix, pin)) or subnode()
            else:
                local[pin] = prefix + pin
                pins.append((kind, prefix + pin, direction, rest))

    def node(prefix, net, local, token):
        if token in local:
            return local[token]
        base, _, index = token.rpartition(":")
        if base == net.name and index.isdigit():
            local[token] = subnode()
            return local[token]
        return None

    # Coupling becomes a capacitance to ground at the local node.
    caps = {}
    resistors = []
    for prefix, net, local in parts:
        for first, second, farads in net.caps:
            here = node(prefix, net, local, first)
            if here is None and second is not None:
                here = node(prefix, net, local, second)
            if here is None:
                raise SpefError(f"{net.name}: capacitance on a node of another net: {first} {second}")
            caps[here] = caps.get(here, 0.0) + farads
        for first, second, ohms in net.resistors:
            ends = (node(prefix, net, local, first), node(prefix, net, local, second))
            if None in ends:
                raise SpefError(f"{net.name}: resistor to a node of another net: {first} {second}")
            resistors.append((*ends, ohms))

    total = sum(caps.values())
    out.write(f"*D_NET {name} {total * 1e12:.6g}\n*CONN\n")
    for kind, pin, direction, rest in pins:
        out.write(f"*{kind} {pin} {direction} {rest}".rstrip() + "\n")
    out.write("*CAP\n")
    for index, (here, farads) in enumerate(caps.items(), 1):
        out.write(f"{index} {here} {farads * 1e12:.6g}\n")
    out.write("*RES\n")
    for index, (first, second, ohms) in enumerate(resistors, 1):
        out.write(f"{index} {first} {second} {ohms:.6g}\n")
    out.write("*END\n\n")


if __name__ == "__main__":
    try:
        main()
    except (OSError, SpefError) as error:
        print(f"flat_spef FAIL: {error}")
        sys.exit(1)
    except Exception as error:  # a crash is a failure, never a pass
        print(f"flat_spef FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
