#!/usr/bin/env python3
"""Hold need against inserted delay on the input port registers, from the fast and slow tables of input_hold_need.tcl."""
import argparse
import csv
import statistics

GROUPS = ["writeback", "redirect", "refill"]


def rows(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("need_dir", help="folder with registers_fast.tsv, hold_cells_slow.tsv, mean_fast.tsv")
    parser.add_argument("slow_dir", help="folder with registers_slow.tsv and hold_cells_slow.tsv")
    parser.add_argument("--flow", help="slacks.tsv of the flow's own session, for its hold slack at each register")
    parser.add_argument("--signoff", help="slacks.tsv of the sign-off session at the fast corner")
    parser.add_argument("--period-change", type=float, default=111.0, help="ps taken off the period")
    parser.add_argument("--setup-floor", type=float, default=50.0)
    parser.add_argument("--margin", type=float, default=10.0, help="hold aim of the flow, ps")
    parser.add_argument("--registers", help="write the per-register table here")
    args = parser.parse_args()

    mean = float(rows_mean(f"{args.need_dir}/mean_fast.tsv"))
    fast = {row["register"]: row for row in rows(f"{args.need_dir}/registers_fast.tsv")}
    slow = {row["register"]: row for row in rows(f"{args.slow_dir}/registers_slow.tsv")}
    slow_cells = {row["cell"]: row for row in rows(f"{args.slow_dir}/hold_cells_slow.tsv")}
    fast_cells = {row["cell"]: row for row in rows(f"{args.need_dir}/hold_cells_fast.tsv")}
    flow = load_hold(args.flow) if args.flow else {}
    signoff = load_hold(args.signoff) if args.signoff else {}

    table = []
    for register, row in fast.items():
        launch = float(row["port_launch_ps"])
        required = float(row["required_ps"])
        arrival = float(row["arrival_ps"])
        early = float(row["clock_early_ps"])
        late = float(row["clock_late_ps"])
        middle = (early + late) / 2
        cells = [cell for cell in row["hold_cells"].split(",") if cell]
        inserted_fast = float(row["hold_delay_ps"])
        inserted_slow = sum(float(slow_cells[cell]["delay_ps"]) for cell in cells)
        need = required - launch
        base = arrival - launch - inserted_fast
        needed = max(0.0, need - base)
        setup = float(slow[register]["slack_ps"]) if register in slow else float("nan")
        table.append({
            "group": row["port_group"], "register": register, "cells": len(cells),
            "masters": ",".join(fast_cells[cell]["master"].split("_")[0] for cell in cells),
            "clock_offset": middle - mean, "late_spread": late - middle, "launch_spread": mean - launch,
            "uncertainty": float(row["uncertainty_ps"]), "library": float(row["library_ps"]),
            "crpr": float(row["crpr_ps"]), "need": need, "base": base, "needed": needed,
            "inserted_fast": inserted_fast, "inserted_slow": inserted_slow,
            "slack": signoff.get(register, float(row["slack_ps"])), "flow_slack": flow.get(register, float("nan")),
            "setup": setup, "setup_short": setup - args.period_change,
        })

    if args.registers:
        with open(args.registers, "w") as stream:
            keys = list(table[0].keys())
            stream.write("\t".join(keys) + "\n")
            for entry in sorted(table, key=lambda item: (item["group"], item["register"])):
                stream.write("\t".join(f"{entry[key]:.2f}" if isinstance(entry[key], float) else str(entry[key])
                                       for key in keys) + "\n")

    print(f"mean clk arrival at fast {mean:.1f} ps")
    header = ["group", "registers", "with_cells", "need_mean", "need_max", "clock_offset_mean", "clock_offset_max",
              "derate_terms_mean", "base_mean", "needed_mean", "inserted_ff_mean", "inserted_ff_max",
              "inserted_ss_mean", "inserted_ss_max", "needed_share", "slack_mean", "flow_slack_mean",
              "margin_share", "setup_1111_min", "setup_1000_min", "cells_under_floor"]
    print("\t".join(header))
    for group in GROUPS + ["all"]:
        members = [entry for entry in table if group in ("all", entry["group"])]
        with_cells = [entry for entry in members if entry["cells"]]
        if not members:
            continue
        inserted = sum(entry["inserted_fast"] for entry in with_cells)
        needed = sum(min(entry["needed"], entry["inserted_fast"]) for entry in with_cells)
        margined = sum(min(entry["needed"] + args.margin, entry["inserted_fast"]) for entry in with_cells)
        under = sum(entry["cells"] for entry in with_cells if entry["setup_short"] < args.setup_floor)
        flow_slacks = [entry["flow_slack"] for entry in with_cells if entry["flow_slack"] == entry["flow_slack"]]
        print("\t".join([group, str(len(members)), str(len(with_cells))] + [f"{value:.1f}" for value in [
            statistics.mean(e["need"] for e in members), max(e["need"] for e in members),
            statistics.mean(e["clock_offset"] for e in members), max(e["clock_offset"] for e in members),
            statistics.mean(e["late_spread"] + e["launch_spread"] for e in members),
            statistics.mean(e["base"] for e in members),
            statistics.mean(e["needed"] for e in with_cells) if with_cells else 0.0,
            statistics.mean(e["inserted_fast"] for e in with_cells) if with_cells else 0.0,
            max((e["inserted_fast"] for e in with_cells), default=0.0),
            statistics.mean(e["inserted_slow"] for e in with_cells) if with_cells else 0.0,
            max((e["inserted_slow"] for e in with_cells), default=0.0),
            needed / inserted if inserted else 0.0,
            statistics.mean(e["slack"] for e in with_cells) if with_cells else 0.0,
            statistics.mean(flow_slacks) if flow_slacks else float("nan"),
            margined / inserted if inserted else 0.0,
            min(e["setup"] for e in members), min(e["setup_short"] for e in members)]] + [str(under)]))


def rows_mean(path):
    with open(path) as stream:
        return stream.read().split()[2]


def load_hold(path):
    slacks = {}
    for row in rows(path):
        if row["check"] == "hold" and row["group"] == "input_to_register":
            slacks[row["endpoint"]] = float(row["slack_ps"])
    return slacks


if __name__ == "__main__":
    main()
