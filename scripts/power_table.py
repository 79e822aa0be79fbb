#!/usr/bin/env python3
# Power table of releases and loads
"""Gather the power reports of every release and load into one table.

Each case folder (DIR/RELEASE/LOAD) holds the timer's reports of the whole run and of the measurement window,
the dumps that they read and the bench's log. The total adds the fixed estimate of each macro master, taken
from the release's sign-off limits ([power] macro_mw), to the timer's figure. The measurement window at the
rated load, over which the limits have sign-off average its power, is set beside the release's recorded
sign-off power (power_mw in the record of sign-off figures). Exit 1 on a
missing or unparsed figure, a count of macros or clock pins other than in every case, or a calibrated
release whose rated figure misses sign-off's by more than the tolerance. The table is written only when every
check passes, and printed when one fails.

  power_table.py --dir DIR --release NAME LABEL LIMITS DESIGN [--release ...] --loads RATED LOAD... \
    --signoff RECORD --calibrate LABEL --tolerance PERCENT --out TABLE
"""
import argparse
import csv
import json
import os
import re
import sys
import tomllib

SPANS = ("whole", "window")
CLOCK_PINS = 15


class Missing(Exception):
    pass


def read_json(path):
    if not os.path.exists(path):
        raise Missing("%s is missing" % path)
    with open(path) as handle:
        return json.load(handle)


def read_tsv(path):
    if not os.path.exists(path):
        raise Missing("%s is missing" % path)
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def saif_span_ns(path):
    """Duration of a dump in ns, from its header"""
    if not os.path.exists(path):
        raise Missing("%s is missing" % path)
    unit = duration = None
    with open(path) as handle:
        for line, _ in zip(handle, range(20)):
            match = re.match(r"\s*\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)", line)
            if match:
                unit = int(match.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[match.group(2)]
            match = re.match(r"\s*\(DURATION\s+(\d+)\)", line)
            if match:
                duration = int(match.group(1))
    if unit is None or duration is None:
        raise Missing("%s has no TIMESCALE or DURATION" % path)
    return duration * unit


def bench_window(path):
    if not os.path.exists(path):
        raise Missing("%s is missing" % path)
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (window_start_ns|window_end_ns) ([0-9.]+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        raise Missing("%s prints no measurement window" % path)
    return figures["window_start_ns"], figures["window_end_ns"]


def read_case(folder, fixed_mw):
    """Figures of one release and load, in mW, by span"""
    masters = {row["instance"]: row["master"] for row in read_tsv(os.path.join(folder, "macros.tsv"))}
    unknown = sorted(set(masters.values()) - set(fixed_mw))
    if unknown:
        raise Missing("no fixed estimate for %s" % ", ".join(unknown))
    fixed = sum(fixed_mw[master] for master in masters.values())
    start, end = bench_window(os.path.join(folder, "whole.log"))
    case = {"macros": len(masters), "spans": {}}
    for span in SPANS:
        design = read_json(os.path.join(folder, span + "_design.json"))["Total"]
        macros = read_json(os.path.join(folder, span + "_macros.json"))
        pins = read_tsv(os.path.join(folder, span + "_clock_pins.tsv"))
        length = saif_span_ns(os.path.join(folder, span + ".saif"))
        if span == "window" and abs(length - (end - start)) > 0.01:
            raise Missing("%s: the window dump spans %.3f ns, the bench's window %.3f ns" % (folder, length, end - start))
        if sorted(macro["name"] for macro in macros) != sorted(masters):
            raise Missing("%s: the %s macro report names other macros than macros.tsv" % (folder, span))
        case["spans"][span] = {
            "from_ns": 0.0 if span == "whole" else start,
            "to_ns": length if span == "whole" else end,
            "total": design["total"] * 1e3 + fixed,
            "internal": design["internal"] * 1e3,
            "switching": design["switching"] * 1e3,
            "leakage": design["leakage"] * 1e3,
            "macro_liberty": sum(macro["total"] for macro in macros) * 1e3,
            "macro_fixed": fixed,
            "pins": {pin["pin"]: float(pin["power_w"]) * 1e3 for pin in pins},
        }
    return case


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--release", nargs=4, action="append", required=True,
                        metavar=("NAME", "LABEL", "LIMITS", "DESIGN"))
    parser.add_argument("--loads", nargs="+", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--calibrate", required=True)
    parser.add_argument("--tolerance", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    cases = {}
    for name, label, limits, _ in args.release:
        with open(limits, "rb") as handle:
            fixed_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})
        for load in args.loads:
            try:
                case = read_case(os.path.join(args.dir, name, load), fixed_mw)
            except (Missing, KeyError, ValueError) as error:
                problems.append("%s %s: %s" % (label, load, error))
                continue
            for span, figures in case["spans"].items():
                if len(figures["pins"]) != CLOCK_PINS:
                    problems.append("%s %s %s: %d SRAM clock pins, not %d" % (
                        label, load, span, len(figures["pins"]), CLOCK_PINS))
            cases[(label, load)] = case

    # Figures by release, load and span
    columns = ("total", "internal", "switching", "leakage", "macro_liberty", "macro_fixed")
    lines = ["Power of imc at SS, mW", ""]
    lines.append("%-8s %-6s %-7s %9s %9s" % ("release", "load", "span", "from_ns", "to_ns")
                 + "".join(" %13s" % column for column in columns))
    for (label, load), case in cases.items():
        for span, figures in case["spans"].items():
            lines.append("%-8s %-6s %-7s %9.1f %9.1f" % (label, load, span, figures["from_ns"], figures["to_ns"])
                         + "".join(" %13.3f" % figures[column] for column in columns))
    lines.append("")
    lines.append("total = internal + switching + leakage (timer, macros' Liberty included) + macro_fixed")

    # SRAM clock pins, one column a case and span
    order = [key for key in cases]
    pins = sorted({pin for case in cases.values() for figures in case["spans"].values() for pin in figures["pins"]})
    lines += ["", "SRAM clock pins, mW", ""]
    lines.append("%-26s" % "pin" + "".join(" %16s" % ("%s %s" % key) for key in order for _ in SPANS))
    lines.append("%-26s" % "" + "".join(" %16s" % span for _ in order for span in SPANS))
    for pin in pins:
        row = "%-26s" % pin
        for key in order:
            for span in SPANS:
                value = cases[key]["spans"][span]["pins"].get(pin)
                row += " %16s" % ("missing" if value is None else "%.4f" % value)
        lines.append(row)
    row = "%-26s" % "sum"
    for key in order:
        for span in SPANS:
            row += " %16.4f" % sum(cases[key]["spans"][span]["pins"].values())
    lines.append(row)

    # Every case must name the same macros
    counts = {case["macros"] for case in cases.values()}
    if len(counts) > 1:
        problems.append("cases differ in their count of macros: %s" % sorted(counts))

    # Set the rated figures beside sign-off's, and hold the calibrated release to its own
    with open(args.signoff) as handle:
        recorded = {row["name"]: float(row["value"]) for row in csv.DictReader(handle) if row["figure"] == "power_mw"}
    rated = args.loads[0]
    lines += ["", "Rated load, measurement window, against sign-off (%s)" % args.signoff, ""]
    if args.calibrate not in [label for _, label, _, _ in args.release]:
        problems.append("no release %s to calibrate" % args.calibrate)
    for _, label, _, design in args.release:
        case = cases.get((label, rated))
        if design not in recorded:
            problems.append("%s has no power_mw in %s" % (design, args.signoff))
            continue
        if case is None:
            problems.append("no rated figure of %s to set beside sign-off's %.2f mW" % (label, recorded[design]))
            continue
        total = case["spans"]["window"]["total"]
        share = (total - recorded[design]) / recorded[design] * 100.0
        held = label == args.calibrate
        lines.append("%-8s %8.2f mW, sign-off %8.2f mW (%s), %+.2f%%%s" % (
            label, total, recorded[design], design, share,
            ", tolerance %.1f%%" % args.tolerance if held else ""))
        if held and abs(share) > args.tolerance:
            problems.append("%s misses sign-off's %.2f mW by %+.2f%%" % (label, recorded[design], share))

    expected = len(args.release) * len(args.loads)
    if len(cases) != expected and not problems:
        problems.append("%d of %d cases read" % (len(cases), expected))
    if problems:
        print("\n".join(lines))
        for problem in problems:
            print("power_table: FAIL: " + problem)
        sys.exit(1)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("power_table: PASS, %d cases in %s" % (len(cases), args.out))


if __name__ == "__main__":
    main()
