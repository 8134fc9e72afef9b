#!/usr/bin/env python3
"""Holds every unchanged net of a DEF as special wiring, and splices routed nets back.

hold:   DEF, list of changed nets -> DEF in which only the changed nets are
        regular, so that the router routes them and cannot move anything else.
splice: patched DEF, routed DEF, list of changed nets -> the patched DEF with
        the changed nets' wiring taken from the routed one.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def read_sections(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    head = text[:start.start()]
    body = text[start.end():end + 1]
    tail = text[end + 1:]
    return head, body, tail


def split_nets(body):
    nets = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if chunk.strip():
            name = chunk.split()[1]
            nets.append((name, chunk))
    return nets


def layer_widths(lef):
    widths = {}
    layer = None
    with open(lef) as handle:
        for line in handle:
            match = re.match(r"\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*WIDTH\s+([\d.]+)\s*;", line)
            if match and layer and layer not in widths:
                widths[layer] = float(match.group(1))
            if re.match(r"\s*END\s+" + re.escape(layer or "-") + r"\s*$", line):
                layer = None
    return widths


def special_wiring(chunk, widths, units):
    """Regular wiring of one net as special wiring with the same shapes."""
    header, _, routing = chunk.partition("+ ROUTED")
    header = re.sub(r"\+ NONDEFAULTRULE \S+", "", header).rstrip()
    if not routing:
        return header.rstrip(" ;\n") + " ;\n"
    routing = routing.rstrip().rstrip(";")
    elements = re.split(r"\bNEW\b", routing)
    shapes = []
    for element in elements:
        tokens = element.split()
        layer = tokens[0]
        rest = " ".join(token for token in tokens[1:] if token != "TAPER")
        width = int(round(widths[layer] * units))
        points = []
        position = 0
        previous = None
        items = re.findall(r"\([^)]*\)|RECT\s*\([^)]*\)|\S+", rest)
        index = 0
        while index < len(items):
            item = items[index]
            if item.startswith("RECT"):
                dx1, dy1, dx2, dy2 = (int(value) for value in item[item.index("(") + 1:-1].split())
                x, y = previous
                shapes.append(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
            elif item.startswith("("):
                values = item[1:-1].split()
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if points:
                    (x0, y0, e0) = points[-1]
                    shapes.append(("wire", layer, width, x0, y0, e0, x, y, extension))
                points.append((x, y, extension))
                previous = (x, y)
            else:
                x, y = previous
                shapes.append(("via", layer, x, y, item))
            index += 1
    lines = []
    for shape in shapes:
        if shape[0] == "wire":
            _, layer, width, x0, y0, e0, x1, y1, e1 = shape
            if y0 == y1:
                low, high = sorted(((x0, e0), (x1, e1)))
                start, end = (low[0] - low[1], y0), (high[0] + high[1], y0)
            elif x0 == x1:
                low, high = sorted(((y0, e0), (y1, e1)))
                start, end = (x0, low[0] - low[1]), (x0, high[0] + high[1])
            else:
                sys.exit("hold: a diagonal wire in %s" % header.split()[1])
            lines.append("%s %d ( %d %d ) ( %d %d )" % (layer, width, start[0], start[1], end[0], end[1]))
        elif shape[0] == "rect":
            _, layer, x0, y0, x1, y1 = shape
            if (y1 - y0) % 2 == 0 and (x1 - x0) >= (y1 - y0):
                middle = (y0 + y1) // 2
                lines.append("%s %d ( %d %d ) ( %d %d )" % (layer, y1 - y0, x0, middle, x1, middle))
            elif (x1 - x0) % 2 == 0:
                middle = (x0 + x1) // 2
                lines.append("%s %d ( %d %d ) ( %d %d )" % (layer, x1 - x0, middle, y0, middle, y1))
            elif (y1 - y0) % 2 == 0:
                middle = (y0 + y1) // 2
                lines.append("%s %d ( %d %d ) ( %d %d )" % (layer, y1 - y0, x0, middle, x1, middle))
            else:
                sys.exit("hold: a patch of odd size in %s" % header.split()[1])
        else:
            _, layer, x, y, via = shape
            lines.append("%s 0 ( %d %d ) %s" % (layer, x, y, via))
    return header + "\n      + ROUTED " + "\n      NEW ".join(lines) + " ;\n"


def read_list(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def hold(arguments):
    changed = read_list(arguments.changed)
    widths = layer_widths(arguments.lef)
    head, body, tail = read_sections(arguments.input)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
    regular = []
    special = []
    tops = []
    for name, chunk in split_nets(body):
        if name in changed:
            regular.append(chunk)
            layers = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW) M(\d)", chunk)]
            tops.append("%s\t%s" % (name, "M%d" % max(layers) if layers else "-"))
        else:
            special.append(special_wiring(chunk, widths, units))
    missing = changed - {name for name, chunk in split_nets(body)}
    if missing:
        sys.exit("hold: changed nets not in the DEF: %s" % " ".join(sorted(missing)[:10]))
    match = re.search(r"^SPECIALNETS (\d+) ;\n", head, re.M)
    count = int(match.group(1)) + len(special)
    end = head.index("\nEND SPECIALNETS")
    head = head[:match.start()] + "SPECIALNETS %d ;\n" % count + head[match.end():end + 1] + "".join(special) + head[end + 1:]
    with open(arguments.output, "w") as handle:
        handle.write(head + "NETS %d ;\n" % len(regular) + "".join(regular) + tail)
    if arguments.tops:
        with open(arguments.tops, "w") as handle:
            handle.write("# Top routing layer of each changed net's remaining wires, written by scripts/eco_def.py.\n")
            handle.write("\n".join(tops) + "\n")
    print("hold: %d nets held as special wiring, %d left to route" % (len(special), len(regular)))


def splice(arguments):
    changed = read_list(arguments.changed)
    head, body, tail = read_sections(arguments.input)
    routed = dict(split_nets(read_sections(arguments.routed)[1]))
    missing = changed - set(routed)
    if missing:
        sys.exit("splice: changed nets not in the routed DEF: %s" % " ".join(sorted(missing)[:10]))
    nets = split_nets(body)
    out = []
    replaced = 0
    for name, chunk in nets:
        if name in changed:
            out.append(routed[name])
            replaced += 1
        else:
            out.append(chunk)
    if replaced != len(changed):
        sys.exit("splice: %d of %d changed nets found in the patched DEF" % (replaced, len(changed)))
    with open(arguments.output, "w") as handle:
        handle.write(head + "NETS %d ;\n" % len(nets) + "".join(out) + tail)
    print("splice: %d nets taken from the routed DEF" % replaced)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--lef", required=True, help="technology LEF")
    command.add_argument("--changed", required=True)
    command.add_argument("--tops", help="file for the top layer of each changed net's wires")
    command.add_argument("input")
    command.add_argument("output")
    command = commands.add_parser("splice")
    command.add_argument("--changed", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("input")
    command.add_argument("output")
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
