"""Worst paths of a timing report, with their logic depth and place on the floorplan"""

import argparse
import re
import sys


def read_paths(report, count):
    """Start, end, slack (ns) and the instances along each path of a full report_checks listing"""
    paths = []
    current = None
    for line in open(report):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "end": None, "cells": [], "slack": None, "data": True}
        elif line.startswith("Endpoint:") and current:
            current["end"] = line.split()[1]
        elif current and "data arrival time" in line:
            current["data"] = False
        elif current and current["data"]:
            match = re.search(r"[\^v] (\S+)/(\S+) \((\S+)\)\s*$", line)
            if match:
                current["cells"].append((match.group(1), match.group(3)))
        if current and re.search(r"slack \((MET|VIOLATED)\)", line):
            current["slack"] = float(line.split()[0])
            paths.append(current)
            current = None
    if not paths:
        sys.exit(f"path_places: FAIL no paths read from {report}")
    paths.sort(key=lambda path: path["slack"])
    return paths[:count]


def read_places(def_file):
    """Instance origins in um from the DEF's components"""
    places = {}
    units = 1000.0
    in_components = False
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places


def region(place, notch):
    x, y = place
    if y >= notch[1]:
        return "upper leg"
    if x < notch[0] * 0.5:
        return "lower leg, west"
    if x < notch[0]:
        return "lower leg, middle"
    return "lower leg, east"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--count", type=int, default=3)
    parser.add_argument("--notch", default="82.404,61.02", help="inner corner of the L, in um")
    parser.add_argument("--report-unit", choices=("ns", "ps"), default="ns",
                        help="time unit of the report: sign-off's reports are in ns, the flow's in ps")
    args = parser.parse_args()
    scale = 1000.0 if args.report_unit == "ns" else 1.0
    notch = tuple(float(value) for value in args.notch.split(","))
    places = read_places(args.def_file)
    for path in read_paths(args.report, args.count):
        # Drop the launch clock's tree ahead of the start register
        names = [name for name, _ in path["cells"]]
        if path["start"] in names:
            first = names.index(path["start"])
            path["cells"] = path["cells"][first:]
            names = names[first:]
        start = places.get(names[0]) if names else None
        end = places.get(path["end"].rsplit("/", 1)[0]) or (places.get(names[-1]) if names else None)
        logic = [cell for name, cell in path["cells"][1:-1] if not cell.startswith(("BUF", "INV"))]
        where = " to ".join(f"({p[0]:.1f}, {p[1]:.1f}) {region(p, notch)}" for p in (start, end) if p)
        print(f"{path['slack'] * scale:7.1f} ps  {path['start']} -> {path['end']}  "
              f"{len(path['cells'])} stages, {len(logic)} logic cells  {where}")


if __name__ == "__main__":
    main()
