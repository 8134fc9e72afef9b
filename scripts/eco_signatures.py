#!/usr/bin/env python3
"""Finds the nets of a cell netlist that carry given signals of the RTL.

Both designs are simulated on the same random register state: every register
bit, memory output and input port gets a random word, and each combinational
net of the netlist and each named wire of the RTL gets a signature. A netlist
net whose signature equals an RTL wire, or its complement, carries that wire.
"""

import argparse
import gzip
import json
import random
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1


# LIBERTY FUNCTIONS
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()]|\S", text)
    out = []
    pins = []
    for token in tokens:
        if token == "!":
            out.append("MASK ^ ")
        elif token == "*":
            out.append(" & ")
        elif token == "+":
            out.append(" | ")
        elif token == "^":
            out.append(" ^ ")
        elif token in "()":
            out.append(token)
        else:
            out.append("v['%s']" % token)
            pins.append(token)
    # Negation binds tightest in Liberty, so wrap each operand that follows it.
    expression = "".join(out)
    expression = re.sub(r"MASK \^ (v\['\w+'\])", r"(MASK ^ \1)", expression)
    return eval("lambda v: " + expression, {"MASK": MASK}), sorted(set(pins))


# CELL NETLIST
SEQUENTIAL = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASRHQN)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    cells = []
    ports = []
    with open(path) as handle:
        body = handle.read()
    for statement in body.split(";"):
        statement = statement.strip()
        if statement.startswith("input"):
            for name in re.findall(r"(\\\S+|\w+)\s*(?:,|$)", statement[5:]):
                ports.append(net_name(name))
            match = re.match(r"input\s+\[(\d+):(\d+)\]\s+(\S+)", statement)
            if match:
                high, low, name = int(match.group(1)), int(match.group(2)), net_name(match.group(3))
                ports.remove(name)
                ports.extend("%s[%d]" % (name, bit) for bit in range(low, high + 1))
            continue
        match = INSTANCE.match(statement + ";")
        if not match or match.group(1) in ("module", "wire", "output", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            if net.startswith("{"):
                # A bus is listed from its most significant bit down.
                members = [net_name(member) for member in net[1:-1].split(",")]
                for index, member in enumerate(reversed(members)):
                    pins["%s[%d]" % (pin, index)] = member
            elif net:
                pins[pin] = net_name(net)
        cells.append((match.group(1), net_name(match.group(2)), pins))
    return cells, ports


def register_name(instance):
    return re.sub(r"\$_.*$", "", instance)


def simulate_netlist(cells, ports, functions, values):
    nets = {"1'b0": 0, "1'b1": MASK}
    for port in ports:
        nets[port] = values(("port", port))
    gates = []
    for kind, name, pins in cells:
        if SEQUENTIAL.match(kind):
            for pin in ("QN", "Q"):
                if pin in pins:
                    value = values(("reg", register_name(name)))
                    nets[pins[pin]] = value ^ MASK if pin == "QN" else value
        elif kind.startswith("TIELO"):
            nets[pins["L"]] = 0
        elif kind.startswith("TIEHI"):
            nets[pins["H"]] = MASK
        elif kind.startswith("fake"):
            for pin, net in pins.items():
                if pin.startswith("rd_out") or pin.startswith("rdata_out"):
                    nets[net] = values(("macro", name + "/" + pin))
        elif kind.startswith("DLL"):
            nets[pins["Q"]] = values(("latch", name))
        elif kind.startswith("ICG"):
            continue
        elif kind in functions:
            gates.append((kind, name, pins))
    compiled = {}
    driven = set()
    for kind, name, pins in gates:
        driven.update(pins[pin] for pin in functions[kind] if pin in pins)
    for kind, name, pins in gates:
        for pin, net in pins.items():
            if net not in nets and net not in driven:
                nets[net] = values(("undriven", net))
    pending = gates
    while pending:
        waiting = []
        for kind, name, pins in pending:
            outputs = {pin: text for pin, text in functions[kind].items() if pin in pins}
            ready = True
            for text in outputs.values():
                if text not in compiled:
                    compiled[text] = compile_function(text)
                for pin in compiled[text][1]:
                    if pins.get(pin) not in nets:
                        ready = False
            if not ready:
                waiting.append((kind, name, pins))
                continue
            for pin, text in outputs.items():
                function, inputs = compiled[text]
                nets[pins[pin]] = function({p: nets[pins[p]] for p in inputs})
        if len(waiting) == len(pending):
            for kind, name, pins in waiting[:5]:
                print("unresolved", kind, name, file=sys.stderr)
            sys.exit("netlist: %d gates have inputs that nothing drives" % len(waiting))
        pending = waiting
    return nets


# RTL FROM THE JSON OF A FLATTENED, FINE-GRAINED DESIGN
def simulate_rtl(path, top, values, registers):
    with open(path) as handle:
        module = json.load(handle)["modules"][top]
    bits = {0: None}
    value_of = {"0": 0, "1": MASK, "x": 0, "z": 0}
    names = {}
    for name, data in module["netnames"].items():
        for index, bit in enumerate(data["bits"]):
            if isinstance(bit, int):
                offset = data.get("offset", 0)
                label = name if len(data["bits"]) == 1 and offset == 0 and not data.get("upto") else "%s[%d]" % (name, index + offset)
                names.setdefault(bit, []).append(label)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)
                value_of[bit] = values(("port", label))
    gates = []
    for name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        if "DFF" in kind or "DLATCH" in kind:
            for bit in connections["Q"]:
                labels = [label for label in names.get(bit, []) if label in registers]
                key = ("reg", labels[0]) if labels else ("cell", name)
                value_of[bit] = values(key)
        elif kind.startswith("$_"):
            gates.append((kind, connections))
        else:
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(connections[pin]):
                        value_of[bit] = values(("macro", "%s/%s[%d]" % (name, pin, index)))
    operations = {
        "$_NOT_": lambda p: p["A"] ^ MASK,
        "$_BUF_": lambda p: p["A"],
        "$_AND_": lambda p: p["A"] & p["B"],
        "$_OR_": lambda p: p["A"] | p["B"],
        "$_XOR_": lambda p: p["A"] ^ p["B"],
        "$_NAND_": lambda p: (p["A"] & p["B"]) ^ MASK,
        "$_NOR_": lambda p: (p["A"] | p["B"]) ^ MASK,
        "$_XNOR_": lambda p: (p["A"] ^ p["B"]) ^ MASK,
        "$_ANDNOT_": lambda p: p["A"] & (p["B"] ^ MASK),
        "$_ORNOT_": lambda p: p["A"] | (p["B"] ^ MASK),
        "$_MUX_": lambda p: (p["A"] & (p["S"] ^ MASK)) | (p["B"] & p["S"]),
        "$_AOI3_": lambda p: ((p["A"] & p["B"]) | p["C"]) ^ MASK,
        "$_OAI3_": lambda p: ((p["A"] | p["B"]) & p["C"]) ^ MASK,
        "$_AOI4_": lambda p: ((p["A"] & p["B"]) | (p["C"] & p["D"])) ^ MASK,
        "$_OAI4_": lambda p: ((p["A"] | p["B"]) & (p["C"] | p["D"])) ^ MASK,
    }
    pending = gates
    while pending:
        waiting = []
        for kind, connections in pending:
            inputs = {pin: bits[0] for pin, bits in connections.items() if pin != "Y"}
            if any(bit not in value_of for bit in inputs.values()):
                waiting.append((kind, connections))
                continue
            value_of[connections["Y"][0]] = operations[kind]({pin: value_of[bit] for pin, bit in inputs.items()})
        if len(waiting) == len(pending):
            sys.exit("rtl: %d gates have inputs that nothing drives" % len(waiting))
        pending = waiting
    wires = {label: value_of[bit] for bit, labels in names.items() for label in labels if bit in value_of}
    nexts = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if "DFF" not in kind:
            continue
        connections = cell["connections"]
        for index, bit in enumerate(connections["Q"]):
            labels = [label for label in names.get(bit, []) if label in registers]
            if not labels:
                continue
            def signal(pin):
                return value_of[connections[pin][index if len(connections[pin]) > 1 else 0]]
            data = signal("D")
            hold = value_of[bit]
            match = re.match(r"\$_(S?)DFF(C?)(E?)_P([PN]?)([01]?)([PN]?)_$", kind)
            if not match:
                sys.exit("rtl: register type %s not handled" % kind)
            sync, enable_first, enable, reset_level, reset_value, enable_level = match.groups()
            value = data
            reset_word = MASK if reset_value == "1" else 0
            if sync:
                reset = signal("R") if reset_level == "P" else signal("R") ^ MASK
            if enable:
                active = signal("E") if enable_level == "P" else signal("E") ^ MASK
            if sync and enable and enable_first:
                value = (active & ((reset & reset_word) | (~reset & data))) | (~active & hold)
            else:
                if enable:
                    value = (active & data) | (~active & hold)
                if sync:
                    value = (reset & reset_word) | (~reset & value)
            nexts[labels[0]] = value & MASK
    for name, cell in module["cells"].items():
        if cell["type"].startswith("fake"):
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "input":
                    for index, bit in enumerate(cell["connections"][pin]):
                        if bit in value_of:
                            nexts["%s/%s[%d]" % (name, pin, index)] = value_of[bit]
    for name, port in module["ports"].items():
        if port["direction"] == "output":
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else "%s[%d]" % (name, index)
                nexts["out:" + label] = value_of[bit] if isinstance(bit, int) else value_of[bit]
    return wires, nexts


def apply_patch(cells, spares_path, moves_path):
    by_name = {name: index for index, (kind, name, pins) in enumerate(cells)}
    cells = [(kind, name, dict(pins)) for kind, name, pins in cells]
    if spares_path:
        with open(spares_path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                instance, function, pins = line.rstrip("\n").split("\t")
                kind, name, old = cells[by_name[instance]]
                for item in pins.split():
                    pin, net = item.split("=", 1)
                    old[pin] = net
                cells[by_name[instance]] = (kind, name, old)
    if moves_path:
        with open(moves_path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                instance, pin, old_net, new_net = line.rstrip("\n").split("\t")[:4]
                kind, name, pins = cells[by_name[instance]]
                if pins.get(pin) != old_net:
                    sys.exit("patch: %s/%s is on %s, not %s" % (instance, pin, pins.get(pin), old_net))
                pins[pin] = new_net
    return cells


def compare(cells, nets, rtl_nexts, netlist_path):
    nexts = {}
    for kind, name, pins in cells:
        if SEQUENTIAL.match(kind):
            nexts[register_name(name)] = nets[pins["D"]]
        elif kind.startswith("fake"):
            for pin, net in pins.items():
                if pin.startswith("rd_out") or pin.startswith("rdata_out") or net not in nets:
                    continue
                nexts["%s/%s" % (name, pin if "[" in pin else pin + "[0]")] = nets[net]
    with open(netlist_path) as handle:
        text = handle.read()
    for match in re.finditer(r"output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text):
        name = match.group(3)
        if match.group(1):
            for bit in range(int(match.group(2)), int(match.group(1)) + 1):
                label = "%s[%d]" % (name, bit)
                if label in nets:
                    nexts["out:" + label] = nets[label]
        elif name in nets:
            nexts["out:" + name] = nets[name]
    # The scan outputs are driven by the chains, which the RTL does not hold.
    for key in [key for key in nexts if key.startswith("out:scan_out")]:
        del nexts[key]
    for key in [key for key in rtl_nexts if key.startswith("out:scan_out")]:
        del rtl_nexts[key]
    common = sorted(set(nexts) & set(rtl_nexts))
    differ = [key for key in common if nexts[key] != rtl_nexts[key]]
    only_rtl = sorted(set(rtl_nexts) - set(nexts))
    print("COMPARE %d points, %d differ, %d only in the RTL" % (len(common), len(differ), len(only_rtl)))
    for key in differ:
        print("DIFFER %s (%d patterns)" % (key, bin(nexts[key] ^ rtl_nexts[key]).count("1")))
    for key in only_rtl:
        print("RTL ONLY %s" % key)
    if differ or only_rtl:
        print("PATCH LOGIC FAIL: %d points differ, %d points of the RTL not in the netlist" % (len(differ), len(only_rtl)))
        sys.exit(1)
    print("PATCH LOGIC PASS: %d points equal over %d random states" % (len(common), WIDTH))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, help="flattened fine-grained RTL as JSON")
    parser.add_argument("--top", default="mccall_ifu")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--signal", nargs="*", default=[], help="RTL wire names, bit-selected")
    parser.add_argument("--expr", nargs="*", default=[], help="NAME=EXPRESSION over w('wire'), ~ and MASK")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares", help="used-spare list to apply")
    parser.add_argument("--moves", help="moved-pin list to apply")
    parser.add_argument("--rename", nargs="*", default=[], help="INSTANCE=REGISTER for spare flops")
    parser.add_argument("--registers", help="used-spare list whose functions name the register a spare flop holds")
    parser.add_argument("--compare", action="store_true", help="compare every register's next state, memory input and output")
    args = parser.parse_args()

    generator = random.Random(args.seed)
    table = {}

    # Each source gets a bias of its own, so that wide ANDs and ORs of state
    # (ready heads, free operands) are true in some patterns.
    def values(key):
        if key not in table:
            word = generator.getrandbits(WIDTH)
            for step in range(generator.choice((0, 0, 1, 2, 3))):
                if generator.random() < 0.5:
                    word &= generator.getrandbits(WIDTH)
                else:
                    word |= generator.getrandbits(WIDTH)
            # Busy bits and one-hot register masks are mostly clear, as in use.
            if re.search(r"busy|mask", key[1]):
                for step in range(4):
                    word &= generator.getrandbits(WIDTH)
            table[key] = word
        return table[key]

    functions = read_liberty(args.liberty)
    cells, ports = read_netlist(args.netlist)
    for port in ("scan_en", "test_mode"):
        table[("port", port)] = 0
    if args.spares or args.moves:
        cells = apply_patch(cells, args.spares, args.moves)
    if args.registers:
        with open(args.registers) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                match = re.search(r"register (\S+)", fields[1]) if len(fields) > 2 and not line.startswith("#") else None
                if match:
                    args.rename.append("%s=%s" % (fields[0], match.group(1).rstrip(",;")))
    renamed = dict(item.split("=", 1) for item in args.rename)
    cells = [(kind, renamed.get(name, name), pins) for kind, name, pins in cells]
    netlist = simulate_netlist(cells, ports, functions, values)
    registers = {register_name(name) for kind, name, pins in cells if SEQUENTIAL.match(kind)}
    rtl, rtl_nexts = simulate_rtl(args.rtl, args.top, values, registers)
    if args.compare:
        compare(cells, netlist, rtl_nexts, args.netlist)
        return

    registers = [key for key in table if key[0] == "reg"]
    print("# %d netlist nets, %d RTL wires, %d register keys" % (len(netlist), len(rtl), len(registers)))
    by_signature = {}
    for net, value in netlist.items():
        by_signature.setdefault(value, []).append(net)
    for text in args.expr:
        name, expression = text.split("=", 1)
        rtl[name] = eval(expression, {"w": lambda wire: rtl[wire], "MASK": MASK}) & MASK
        args.signal.append(name)
    for signal in args.signal:
        if signal not in rtl:
            print("MISSING %s" % signal)
            continue
        value = rtl[signal]
        same = by_signature.get(value, [])
        inverted = by_signature.get(value ^ MASK, [])
        print("SIGNAL %s ones=%d same=%s inverted=%s" % (signal, bin(value).count("1"), " ".join(same[:12]) or "-", " ".join(inverted[:12]) or "-"))


if __name__ == "__main__":
    main()
