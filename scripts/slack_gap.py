#!/usr/bin/env python3
"""Slack gap between timing sessions on the worst endpoints of each path group."""
import argparse
import csv
import statistics
import sys

GROUPS = ["to_clock_gate_enable", "input_to_register", "register_to_register",
          "register_to_output", "macro_to_register", "register_to_macro"]


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            slacks[(row["group"], row["check"], row["endpoint"])] = float(row["slack_ps"])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="slacks.tsv of the reference session (or one per check, setup,hold)")
    parser.add_argument("session", nargs="+", help="NAME=slacks.tsv[,slacks.tsv] of each compared session")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--check", choices=["setup", "hold"], action="append")
    parser.add_argument("--groups", default=",".join(GROUPS))
    args = parser.parse_args()

    def load(spec):
        merged = {}
        for path in spec.split(","):
            merged.update(read_slacks(path))
        return merged

    reference = load(args.reference)
    sessions = []
    for spec in args.session:
        name, files = spec.split("=", 1)
        sessions.append((name, load(files)))

    writer = csv.writer(sys.stdout, delimiter="\t", lineterminator="\n")
    writer.writerow(["session", "group", "check", "ends", "missing", "reference_worst_ps", "session_worst_ps",
                     "gap_mean_ps", "gap_worst_ps", "gap_min_ps", "gap_max_ps", "gap_stdev_ps"])
    for check in args.check or ["setup", "hold"]:
        for group in args.groups.split(","):
            ends = sorted(((slack, key) for key, slack in reference.items() if key[0] == group and key[1] == check))
            ends = ends[:args.count]
            if not ends:
                continue
            for name, slacks in sessions:
                gaps = [slacks[key] - slack for slack, key in ends if key in slacks]
                missing = len(ends) - len(gaps)
                if not gaps:
                    writer.writerow([name, group, check, len(ends), missing] + [""] * 7)
                    continue
                session_worst = min(slacks[key] for _, key in ends if key in slacks)
                # The worst gap is the one most optimistic against the reference.
                writer.writerow([name, group, check, len(ends), missing, f"{ends[0][0]:.1f}", f"{session_worst:.1f}",
                                 f"{statistics.mean(gaps):+.1f}", f"{max(gaps):+.1f}", f"{min(gaps):+.1f}",
                                 f"{max(gaps):+.1f}", f"{statistics.pstdev(gaps):.1f}"])


if __name__ == "__main__":
    main()
