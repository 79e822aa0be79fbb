#!/usr/bin/env python3
"""SRAM clock gate shares from bench logs"""
import argparse
import re
import sys

PINS = ["u_ibuf_a0/wclk", "u_ibuf_a1/wclk", "u_ibuf_b0/wclk", "u_ibuf_b1/wclk",
        "u_ibuf_a0/rclk", "u_ibuf_a1/rclk", "u_ibuf_b0/rclk", "u_ibuf_b1/rclk",
        "u_coef_0/clk", "u_coef_1/clk", "u_coef_2/clk",
        "u_obuf_0/wclk", "u_obuf_1/wclk", "u_obuf_0/rclk", "u_obuf_1/rclk"]
LINE = re.compile(r"^- SRAM GATE (\S+)\s+(core_clk|dfe_clk)\s+edges (\d+) passed (\d+) accesses (\d+) "
                  r"idle_passed (\d+) stopped_accesses (\d+) removed ([0-9.]+) %$")


def read(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line.startswith("- SRAM GATE") or line.startswith("- SRAM GATE COUNTS"):
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line}")
            pin = match.group(1)
            if pin not in PINS or pin in counts:
                raise ValueError(f"{path}: unknown or repeated pin {pin}")
            counts[pin] = dict(clock=match.group(2), edges=int(match.group(3)), passed=int(match.group(4)),
                               accesses=int(match.group(5)), idle=int(match.group(6)),
                               stopped=int(match.group(7)))
    missing = [pin for pin in PINS if pin not in counts]
    if missing:
        raise ValueError(f"{path}: no monitor line for {', '.join(missing)}")
    return counts


SNAPSHOT = re.compile(r"^- SRAM GATE COUNTS (\d+) core_clk (\d+) dfe_clk (\d+) passed((?: \d+){15})$")
FIGURE = re.compile(r"^FIGURE (window_start_ns|window_end_ns) ([0-9.]+)$")


def window_shares(path):
    """Share of edges removed at each pin between the first and last snapshots inside the measurement window."""
    snapshots = []
    window = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("- SRAM GATE COUNTS"):
                match = SNAPSHOT.match(line)
                if not match:
                    raise ValueError(f"{path}: unparsed line: {line}")
                snapshots.append((int(match.group(1)), int(match.group(2)), int(match.group(3)),
                                  [int(value) for value in match.group(4).split()]))
            match = FIGURE.match(line)
            if match:
                window[match.group(1)] = float(match.group(2))
    if len(window) != 2:
        raise ValueError(f"{path}: no measurement window (FIGURE window_start_ns and window_end_ns)")
    inside = [snap for snap in snapshots if window["window_start_ns"] <= snap[0] <= window["window_end_ns"]]
    if len(inside) < 2:
        raise ValueError(f"{path}: fewer than two snapshots inside the window {window}")
    first, last = inside[0], inside[-1]
    shares = {}
    for index, pin in enumerate(PINS):
        clock = 2 if index < 4 or index > 12 else 1
        edges = last[clock] - first[clock]
        passed = last[3][index] - first[3][index]
        shares[pin] = (edges, passed, 100.0 * (edges - passed) / edges if edges else 0.0)
    return (first[0], last[0]), shares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--rated", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    faults = []
    try:
        runs = {path: read(path) for path in args.logs}
        rated = runs[args.rated] if args.rated in runs else read(args.rated)
        span, steady = window_shares(args.rated)
    except (OSError, ValueError) as error:
        print(f"gate_shares: FAIL: {error}")
        return 1
    for path, counts in runs.items():
        for pin, c in counts.items():
            if c["idle"] or c["stopped"]:
                faults.append(f"{path}: {pin}: {c['idle']} edges passed without an access, "
                              f"{c['stopped']} accesses on a stopped edge")
            if c["passed"] != c["accesses"]:
                faults.append(f"{path}: {pin}: {c['passed']} edges passed for {c['accesses']} accesses")
    lines = ["SRAM clock gates in the workload run (%s): the whole run, and the rated load between %d and %d ns"
             % (args.rated, span[0], span[1]), "",
             "%-16s %-8s %10s %10s %10s %9s %10s %10s %9s" % ("pin", "clock", "edges", "passed", "accesses", "removed",
                                                            "edges", "passed", "removed")]
    for pin in PINS:
        c = rated[pin]
        share = 100.0 * (c["edges"] - c["passed"]) / c["edges"] if c["edges"] else 0.0
        edges, passed, steady_share = steady[pin]
        lines.append("%-16s %-8s %10d %10d %10d %8.2f%% %10d %10d %8.2f%%" % (
            pin, c["clock"], c["edges"], c["passed"], c["accesses"], share, edges, passed, steady_share))
    lines += ["", "Runs read: %d; edges passed without an access and accesses on a stopped edge, over all runs: %d"
              % (len(runs), len(faults))]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for fault in faults:
            handle.write("FAULT " + fault + "\n")
    print("\n".join(lines))
    if faults:
        for fault in faults:
            print("gate_shares: FAULT " + fault)
        print("gate_shares: FAIL")
        return 1
    print("gate_shares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
