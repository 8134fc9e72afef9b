#!/usr/bin/env python3
"""Maps a gate-level patch onto the spare cells of a layout.

Each gate of the patch takes the nearest free spare that can serve its kind,
measured from its anchor, in the order of the patch file. A spare of another
kind serves where tying its extra inputs gives the function (an AOI22 with
both B inputs low is a NAND2, say). Writes the used-spare list and the list
of moved pins, both with the nets of the layout.
"""

import argparse
import re
import sys

# kind: [(master, {patch pin: cell pin}, {cell pin: tie})], best first
SERVES = {
    "INV": [("INVx2", {"A": "A", "Y": "Y"}, {}),
            ("XOR2x1", {"A": "A", "Y": "Y"}, {"B": "high"}),
            ("XNOR2x1", {"A": "A", "Y": "Y"}, {"B": "low"}),
            ("NAND2x1", {"A": "A", "Y": "Y"}, {"B": "high"}),
            ("NOR2x1", {"A": "A", "Y": "Y"}, {"B": "low"})],
    "INVX2": [("INVx2", {"A": "A", "Y": "Y"}, {})],
    "BUF": [("BUFx2", {"A": "A", "Y": "Y"}, {})],
    "NAND2": [("NAND2x1", {"A": "A", "B": "B", "Y": "Y"}, {}),
              ("NAND3x1", {"A": "A", "B": "B", "Y": "Y"}, {"C": "high"}),
              ("AOI22x1", {"A": "A1", "B": "A2", "Y": "Y"}, {"B1": "low", "B2": "low"})],
    "NOR2": [("NOR2x1", {"A": "A", "B": "B", "Y": "Y"}, {}),
             ("NOR3x1", {"A": "A", "B": "B", "Y": "Y"}, {"C": "low"}),
             ("OAI22x1", {"A": "A1", "B": "A2", "Y": "Y"}, {"B1": "high", "B2": "high"})],
    "NAND3": [("NAND3x1", {"A": "A", "B": "B", "C": "C", "Y": "Y"}, {})],
    "NOR3": [("NOR3x1", {"A": "A", "B": "B", "C": "C", "Y": "Y"}, {})],
    "AOI21": [("AOI21x1", {"A1": "A1", "A2": "A2", "B": "B", "Y": "Y"}, {}),
              ("AOI22x1", {"A1": "A1", "A2": "A2", "B": "B1", "Y": "Y"}, {"B2": "high"})],
    "OAI21": [("OAI21x1", {"A1": "A1", "A2": "A2", "B": "B", "Y": "Y"}, {}),
              ("OAI22x1", {"A1": "A1", "A2": "A2", "B": "B1", "Y": "Y"}, {"B2": "low"})],
    "AOI22": [("AOI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "Y": "Y"}, {})],
    "OAI22": [("OAI22x1", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2", "Y": "Y"}, {})],
    "SDFH": [("SDFHx1", {"CLK": "CLK", "D": "D", "SE": "SE", "SI": "SI", "QN": "QN"}, {})],
}

PINS = {
    "INVx2": ["A", "Y"], "BUFx2": ["A", "Y"], "NAND2x1": ["A", "B", "Y"], "NOR2x1": ["A", "B", "Y"],
    "NAND3x1": ["A", "B", "C", "Y"], "NOR3x1": ["A", "B", "C", "Y"],
    "AOI21x1": ["A1", "A2", "B", "Y"], "OAI21x1": ["A1", "A2", "B", "Y"],
    "AOI22x1": ["A1", "A2", "B1", "B2", "Y"], "OAI22x1": ["A1", "A2", "B1", "B2", "Y"],
    "XOR2x1": ["A", "B", "Y"], "XNOR2x1": ["A", "B", "Y"], "SDFHx1": ["CLK", "D", "SE", "SI", "QN"],
}


def read_positions(path):
    positions = {}
    with open(path) as handle:
        text = handle.read()
    pattern = r"^    - (\S+) (\S+)(?: \+ [A-Z]+ [A-Z]+)* \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)"
    for match in re.finditer(pattern, text, re.M):
        positions[match.group(1).replace("\\", "")] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    return positions


def read_pin_nets(path):
    """Instance -> {pin: net} from the layout's netlist."""
    nets = {}
    with open(path) as handle:
        body = handle.read()
    for statement in body.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "wire", "input", "output", "assign"):
            continue
        name = match.group(2).lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+)\s*\)", match.group(3)):
            pins[pin] = net.strip().lstrip("\\")
        nets[name] = pins
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", required=True)
    parser.add_argument("--plan", required=True, help="spare plan of the placement stage")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True, help="used-spare list to write")
    parser.add_argument("--moves", required=True, help="moved-pin list to write")
    args = parser.parse_args()

    positions = read_positions(args.def_file)
    pin_nets = read_pin_nets(args.netlist)

    free = []
    sites = {}
    with open(args.plan) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "cluster":
                continue
            cluster, kind, x, y, instance, master = fields
            sites[int(cluster)] = (float(x), float(y))
            short = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
            if short.startswith("TIE"):
                continue
            free.append((int(cluster), instance, short))

    spare_rows = []
    move_rows = []
    with open(args.logic) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    for name, kind, anchor, pins_text, function in rows:
        pins = dict(item.split("=", 1) for item in pins_text.split())
        if kind == "MOVE":
            if name not in pin_nets:
                sys.exit("plan: %s is not in the netlist" % name)
            for pin, net in pins.items():
                old = pin_nets[name].get(pin)
                if old is None:
                    sys.exit("plan: %s has no pin %s" % (name, pin))
                move_rows.append((name, pin, old, net, function))
            continue
        if anchor.startswith("cluster:"):
            origin = sites[int(anchor.split(":")[1])]
        elif anchor in positions:
            origin = positions[anchor]
        else:
            sys.exit("plan: anchor %s of %s is not placed" % (anchor, name))
        best = None
        for rank, (master, mapping, ties) in enumerate(SERVES[kind]):
            for index, (cluster, instance, short) in enumerate(free):
                if short != master:
                    continue
                x, y = positions[instance]
                distance = abs(x - origin[0]) + abs(y - origin[1])
                key = (round(distance, 1), rank)
                if best is None or key < best[0]:
                    best = (key, index, mapping, ties)
        if best is None:
            sys.exit("plan: no free spare serves %s (%s)" % (name, kind))
        (distance, rank), index, mapping, ties = best
        cluster, instance, short = free.pop(index)
        connections = {}
        for pin, net in pins.items():
            connections[mapping[pin]] = net
        for pin, tie in ties.items():
            connections[pin] = "spare_%d_%s" % (cluster, tie)
        for pin in PINS[short]:
            if pin not in connections:
                sys.exit("plan: %s leaves pin %s of %s open" % (name, pin, instance))
        spare_rows.append((instance, "%s: %s" % (name, function), connections, cluster, distance))

    with open(args.spares, "w") as handle:
        handle.write("# Used spares of the patch in %s, written by scripts/eco_plan.py.\n" % args.logic)
        handle.write("# instance\tfunction\tpins\n")
        for instance, function, connections, cluster, distance in spare_rows:
            handle.write("%s\t%s\t%s\n" % (instance, function, " ".join("%s=%s" % item for item in connections.items())))
    with open(args.moves, "w") as handle:
        handle.write("# Pins of base cells that the patch in %s moves, written by scripts/eco_plan.py.\n" % args.logic)
        handle.write("# instance\tpin\tfrom\tto\treason\n")
        for row in move_rows:
            handle.write("\t".join(row) + "\n")
    for instance, function, connections, cluster, distance in spare_rows:
        print("%-24s cluster %2d %5.1f um  %s" % (instance, cluster, distance, function.split(":")[0]))
    print("plan: %d spares used, %d pins moved" % (len(spare_rows), len(move_rows)))


if __name__ == "__main__":
    main()
