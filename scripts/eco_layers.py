#!/usr/bin/env python3
"""Counts the wire and via shapes that a metal-only change adds and removes, by layer.

Compares the routing of every net and special net of two DEF files, shape by
shape, and lists the nets whose routing changed. Cells and fill are compared
too, by name, master, place and orientation: any difference there is printed
as a failure, since a metal-only change moves no cell.
"""

import argparse
import collections
import re
import sys


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;\n(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            sys.exit("layers: %s has no %s section" % (path, name))
        found[name] = match.group(1)
    return found


def split(body):
    items = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if chunk.strip():
            items[chunk.split()[1]] = chunk
    return items


def shapes(chunk):
    """Shapes of one net's routing as (layer, text) pairs, with * expanded."""
    result = []
    routing = chunk.split("+ ROUTED", 1)
    if len(routing) < 2:
        return result
    for element in re.split(r"\bNEW\b", routing[1]):
        element = re.split(r"\s\+\s(?!SHAPE)", element)[0].rstrip(" ;\n")
        tokens = element.split()
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        points = []
        rest = " ".join(tokens[1:])
        for item in re.findall(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", rest):
            if item.startswith("RECT"):
                result.append((layer, "rect %s %s" % (previous, item)))
            elif item.startswith("("):
                values = item[1:-1].split()
                x = previous[0] if values[0] == "*" else values[0]
                y = previous[1] if values[1] == "*" else values[1]
                previous = (x, y)
                points.append(" ".join([x, y] + values[2:]))
            elif re.match(r"^-?\d+$", item) or item in ("TAPER", "+", "SHAPE") or item.isupper() and item in ("STRIPE", "COREWIRE", "FOLLOWPIN", "RING", "BLOCKWIRE", "IOWIRE", "PADRING", "BLOCKRING", "FILLWIRE", "DRCFILL"):
                continue
            else:
                result.append(("via " + item, "%s at %s" % (item, previous)))
        for first, second in zip(points, points[1:]):
            result.append((layer, "wire %s to %s" % (first, second)))
    return result


def via_layers(lef_paths, def_path):
    """Layers of each via, its enclosures included, from the LEFs and the DEF's VIAS."""
    layers = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S):
            layers[name] = sorted(set(re.findall(r"LAYER (\S+)", body)))
    with open(def_path) as handle:
        text = handle.read()
    match = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    if match:
        for chunk in re.split(r"(?m)^(?=\s*- )", match.group(1)):
            if chunk.strip():
                name = chunk.split()[1]
                found = re.findall(r"\+ (?:LAYERS|RECT) (\S+)(?: (\S+) (\S+))?", chunk)
                names = set()
                for first, second, third in found:
                    names.update(layer for layer in (first, second, third) if re.match(r"^(M|V)\d|^Pad$", layer))
                layers[name] = sorted(names)
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--nets", help="file to write the rerouted nets into")
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()

    vias = via_layers(args.lef, args.start)
    start = sections(args.start)
    final = sections(args.final)
    failures = 0

    before = split(start["COMPONENTS"])
    after = split(final["COMPONENTS"])
    for name in sorted(set(before) | set(after)):
        if name not in after:
            print("FAIL cell removed: %s" % name)
            failures += 1
        elif name not in before:
            print("FAIL cell added: %s" % name)
            failures += 1
        elif " ".join(before[name].split()) != " ".join(after[name].split()):
            print("FAIL cell changed: %s" % name)
            failures += 1

    added = collections.Counter()
    removed = collections.Counter()
    rerouted = []
    for section in ("SPECIALNETS", "NETS"):
        old = split(start[section])
        new = split(final[section])
        for name in sorted(set(old) | set(new)):
            old_shapes = collections.Counter(shapes(old.get(name, "")))
            new_shapes = collections.Counter(shapes(new.get(name, "")))
            if old_shapes == new_shapes:
                continue
            rerouted.append((section, name))
            # A via counts on its cut layer and on the metal of each enclosure.
            for (layer, shape), count in (new_shapes - old_shapes).items():
                for name in vias.get(layer[4:], [layer]) if layer.startswith("via ") else [layer]:
                    added[name] += count
            for (layer, shape), count in (old_shapes - new_shapes).items():
                for name in vias.get(layer[4:], [layer]) if layer.startswith("via ") else [layer]:
                    removed[name] += count

    print("%-6s %8s %8s" % ("layer", "added", "removed"))
    for layer in sorted(set(added) | set(removed), key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        print("%-6s %8d %8d" % (layer, added[layer], removed[layer]))
    print("LAYERS changed: %s" % " ".join(sorted(set(added) | set(removed))))
    print("NETS %d rerouted (%d special)" % (len(rerouted), sum(1 for section, name in rerouted if section == "SPECIALNETS")))
    if args.nets:
        with open(args.nets, "w") as handle:
            for section, name in rerouted:
                handle.write("%s\n" % name)
    if failures:
        print("CELLS FAIL: %d cells differ" % failures)
        sys.exit(1)
    print("CELLS PASS: every cell as in the start")


if __name__ == "__main__":
    main()
