#!/usr/bin/env python3
"""Port budgets and clock insertion of the routed block, by interface, from the port tables"""

import argparse
import csv
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")


def interface(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for prefix in ("tx_", "rx_", "ring_in_", "ring_out_"):
        if base.startswith(prefix):
            return prefix + "*"
    return base


def load(folder, mode, corner):
    path = os.path.join(folder, f"block_{mode}_{corner}.tsv")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="folder of the block's port tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sections = []
    for mode in ("func", "shift"):
        by_corner = {corner: load(args.ports, mode, corner) for corner in CORNERS}

        # Group the ports by interface
        # Inputs keep the largest setup and hold requirement, outputs the latest and earliest clock to output.
        groups = {}
        for corner, rows in by_corner.items():
            for row in rows:
                if row["direction"] == "clock":
                    continue
                key = (interface(row["port"]), row["clock"], row["direction"])
                entry = groups.setdefault(key, {}).setdefault(corner, {})
                value = float(row["value"])
                check = row["check"]
                pick = min if check == "output_early" else max
                entry[check] = pick(entry.get(check, value), value)
        port_rows = []
        for (name, clock, direction), corners in sorted(groups.items(), key=lambda item: (item[0][2], item[0][0], item[0][1])):
            if direction == "input":
                cells = [f"{corners[corner].get('setup', float('nan')):.1f} / "
                         + (f"{corners[corner]['hold']:.1f}" if "hold" in corners[corner] else "--") for corner in CORNERS]
            else:
                cells = [f"{corners[corner]['output_late']:.1f} / {corners[corner]['output_early']:.1f}" for corner in CORNERS]
            port_rows.append([f"``{name}``", direction, clock] + cells)
        sections.append(f"{mode} mode, ports (setup / hold for inputs, latest / earliest clock to output for outputs, ps)\n\n"
                        + table(["ports", "direction", "clock"] + list(CORNERS), port_rows))

        # Clock insertion
        clock_rows = []
        clocks = sorted({row["clock"] for row in by_corner["SS"] if row["direction"] == "clock"})
        for clock in clocks:
            cells = []
            for corner in CORNERS:
                figures = {row["check"]: float(row["value"]) for row in by_corner[corner]
                           if row["direction"] == "clock" and row["clock"] == clock}
                cells.append(f"{figures['insertion_early']:.1f} / {figures['arrival_mean']:.1f} / {figures['insertion_late']:.1f}")
            clock_rows.append([f"``{clock}``"] + cells)
        sections.append(f"{mode} mode, clock insertion (earliest early / mean / latest late, ps)\n\n"
                        + table(["clock"] + list(CORNERS), clock_rows))

    with open(args.out, "w") as handle:
        handle.write("\n\n".join(sections) + "\n")
    print(f"port_budgets: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
