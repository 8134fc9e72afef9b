#!/usr/bin/env python3
"""Mean and worst gap of each session against the reference, one column a session, for one check."""
import csv
import statistics
import sys

reference_path, check, count = sys.argv[1], sys.argv[2], 200
sessions = [spec.split("=", 1) for spec in sys.argv[3:]]


def load(spec):
    slacks = {}
    for path in spec.split(","):
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                if row["check"] == check:
                    slacks[(row["group"], row["endpoint"])] = float(row["slack_ps"])
    return slacks


reference = load(reference_path)
loaded = [(name, load(files)) for name, files in sessions]
groups = ["to_clock_gate_enable", "input_to_register", "register_to_register", "register_to_output",
          "macro_to_register", "register_to_macro"]
print("\t".join(["group", "reference_worst"] + [name for name, _ in loaded]))
for group in groups:
    ends = sorted((slack, key) for key, slack in reference.items() if key[0] == group)[:count]
    if not ends:
        continue
    cells = []
    for name, slacks in loaded:
        gaps = [slacks[key] - slack for slack, key in ends if key in slacks]
        cells.append(f"{statistics.mean(gaps):+.1f} / {max(gaps):+.1f} / {statistics.pstdev(gaps):.1f}" if gaps else "-")
    print("\t".join([group, f"{ends[0][0]:.1f}"] + cells))
