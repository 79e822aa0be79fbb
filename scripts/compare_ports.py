#!/usr/bin/env python3
"""Timing model against the routed block, port by port"""

import argparse
import csv
import re
import sys

import liberty

CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
# Figures of the block that no arc of the model states
BLOCK_ONLY = {"arrival_mean"}


def sdc_conditions(path):
    """The global cell derates and the output load of a mode's constraints"""
    derate = {}
    load = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["set_timing_derate"] and len(words) == 4 and words[3] == "-cell_delay":
            derate[words[1].lstrip("-")] = float(words[2])
        elif words[:1] == ["set_load"] and line.strip().endswith("[all_outputs]"):
            load = float(words[1])
    if set(derate) != {"early", "late"} or load is None:
        raise SystemExit(f"compare_ports: FAIL, {path} gives no global cell derate or output load")
    return derate, load


def arcs(pin, clock, kind):
    return [group for group in pin.find("timing")
            if group.attributes.get("related_pin") == clock and group.attributes.get("timing_type") == kind]


def model_value(row, pins, templates, derate, load):
    """The model's figure for one row of the block's table, as a timer reads it under the same constraints"""
    port, clock, check = row["port"], row["clock"], row["check"]
    pin = pins.get(port)
    if pin is None:
        return None, "no such pin"
    # The writer keeps the block's cell derates in the check arcs and leaves them out of the clock-to-output and
    # clock tree arcs, so a timer that derates the instance as the block's constraints do reads the block's figures.
    if check in CHECK_TYPES:
        groups = arcs(pin, clock, CHECK_TYPES[check])
        values = [liberty.Table(table, templates).lookup(related_pin_transition=0.0, constrained_pin_transition=0.0)
                  for group in groups for table in group.groups if table.kind in ("rise_constraint", "fall_constraint")]
        return (max(values), None) if values else (None, f"no {CHECK_TYPES[check]} arc")
    if check in ("output_late", "output_early"):
        total = load + float(pin.attributes.get("capacitance", 0))
        values = [liberty.Table(table, templates).lookup(input_net_transition=0.0, total_output_net_capacitance=total)
                  for group in arcs(pin, clock, "rising_edge") for table in group.groups
                  if table.kind in ("cell_rise", "cell_fall")]
        if not values:
            return None, "no rising_edge arc"
        return (max(values) * derate["late"], None) if check == "output_late" else (min(values) * derate["early"], None)
    if check in ("insertion_late", "insertion_early"):
        kind = "max_clock_tree_path" if check == "insertion_late" else "min_clock_tree_path"
        values = [liberty.Table(table, templates).lookup(input_net_transition=0.0)
                  for group in pin.find("timing") if group.attributes.get("timing_type") == kind
                  for table in group.groups if table.kind == "cell_rise"]
        if not values:
            return None, f"no {kind} arc"
        return (values[0] * derate["late"], None) if check == "insertion_late" else (values[0] * derate["early"], None)
    return None, f"unknown check {check}"


def model_rows(pins):
    """Every port check that the model states, as (port, clock, check)"""
    found = set()
    for name, pin in pins.items():
        for group in pin.find("timing"):
            kind = group.attributes.get("timing_type")
            clock = group.attributes.get("related_pin")
            if kind == "setup_rising":
                found.add((name, clock, "setup"))
            elif kind == "hold_rising":
                found.add((name, clock, "hold"))
            elif kind == "rising_edge":
                found |= {(name, clock, "output_late"), (name, clock, "output_early")}
    return found


def summary(paths):
    """The worst difference of each kind in every comparison table, one line a mode and corner"""
    kinds = ("setup", "hold", "output_late", "output_early", "insertion_late", "insertion_early")
    print(f"{'model':14s} {'figures':>7s} " + " ".join(f"{kind:>15s}" for kind in kinds))
    for path in paths:
        name = re.sub(r"^compare_|\.tsv$", "", path.split("/")[-1])
        with open(path) as handle:
            rows = [row for row in csv.DictReader(handle, delimiter="\t")]
        if not rows or any(not row["difference"] for row in rows if row["check"] not in BLOCK_ONLY):
            print(f"compare_ports: FAIL, {path} is empty or has unmatched figures")
            return 1
        cells = []
        for kind in kinds:
            differences = [float(row["difference"]) for row in rows if row["check"] == kind]
            cells.append(f"{max(differences, key=abs):+15.2f}" if differences else f"{'--':>15s}")
        print(f"{name:14s} {sum(bool(row['difference']) for row in rows):7d} " + " ".join(cells))
    print("Worst difference, model less block, in ps.")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model")
    parser.add_argument("--block", help="port table of the routed block")
    parser.add_argument("--sdc")
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--out")
    parser.add_argument("--summary", nargs="+", help="comparison tables to sum up")
    args = parser.parse_args()
    if args.summary:
        return summary(args.summary)
    if not (args.model and args.block and args.sdc and args.out):
        parser.error("--model, --block, --sdc and --out are needed")

    derate, load = sdc_conditions(args.sdc)
    library = liberty.read(args.model)
    cells = library.find("cell")
    if len(cells) != 1:
        print(f"compare_ports: FAIL, {args.model} holds {len(cells)} cells")
        return 1
    pins = liberty.pins(cells[0])
    templates = liberty.templates(library)
    with open(args.block) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    print(f"compare_ports: {args.model} against {args.block} ({len(rows)} block figures), "
          f"derate {derate['late']}/{derate['early']}, load {load} fF")

    # Compare each block figure with the model's
    problems = []
    compared = []
    for row in rows:
        if row["check"] in BLOCK_ONLY:
            compared.append({**row, "model": "", "difference": ""})
            continue
        value, missing = model_value(row, pins, templates, derate, load)
        block = float(row["value"])
        if missing:
            problems.append(f"{row['port']} {row['check']} ({row['clock']}): {missing} in the model")
            compared.append({**row, "model": "", "difference": ""})
            continue
        difference = value - block
        compared.append({**row, "model": f"{value:.2f}", "difference": f"{difference:+.2f}"})
        if abs(difference) > args.limit:
            problems.append(f"{row['port']} {row['check']} ({row['clock']}): model {value:.2f} ps, "
                            f"block {block:.2f} ps, {difference:+.2f} ps")

    # List the model's arcs that the block does not time
    timed = {(row["port"], row["clock"], row["check"]) for row in rows}
    for port, clock, check in sorted(model_rows(pins) - timed):
        problems.append(f"{port} {check} ({clock}): in the model, not timed in the block")

    with open(args.out, "w") as handle:
        fields = ["port", "direction", "clock", "check", "value", "model", "difference", "detail"]
        writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", extrasaction="ignore")
        writer.writeheader()
        for row in compared:
            writer.writerow(row)

    # Report the worst difference of each check
    for check in ("setup", "hold", "output_late", "output_early", "insertion_late", "insertion_early"):
        these = [row for row in compared if row["check"] == check and row["difference"]]
        if not these:
            continue
        worst = max(these, key=lambda row: abs(float(row["difference"])))
        print(f"  {check:16s} {len(these):4d} figures, worst {worst['difference']} ps at {worst['port']} "
              f"({worst['clock']}): model {worst['model']}, block {worst['value']}")
    for problem in problems[:20]:
        print(f"  FAIL {problem}")
    if len(problems) > 20:
        print(f"  ... {len(problems) - 20} more")
    if problems:
        print(f"compare_ports: FAIL ({len(problems)} of {len(rows)} figures beyond {args.limit} ps or unmatched), "
              f"table in {args.out}")
        return 1
    print(f"compare_ports: PASS, every figure within {args.limit} ps, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
