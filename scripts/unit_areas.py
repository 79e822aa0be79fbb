#!/usr/bin/env python3
"""Cell area by unit and leg"""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef_sizes, read_netlist  # noqa: E402

SKIP_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
MAX_FANOUT = 32


def named_unit(name):
    """Registers and macros keep their unit as the first level of the name"""
    head = name.split(".", 1)[0] if "." in name else ""
    return head if head.startswith("u_") else None


def assign_units(netlist):
    """Give each gate the unit of the nearest named instance, stepping over nets of low fanout"""
    nets = defaultdict(list)
    for name, (_, pins) in netlist.items():
        for net in set(pins.values()):
            nets[net].append(name)
    units = {name: named_unit(name) for name in netlist if named_unit(name)}
    front = list(units)
    while front:
        reached = []
        for name in front:
            for net in set(netlist[name][1].values()):
                members = nets[net]
                if len(members) > MAX_FANOUT:
                    continue
                for other in members:
                    if other not in units:
                        units[other] = units[name]
                        reached.append(other)
        front = reached
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="the netlist of the same database")
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    sizes = read_lef_sizes()
    design = read_def(args.def_file)
    units = assign_units(read_netlist(args.netlist))
    unit = design["units"]
    xs = sorted({x for x, _ in design["die"]})
    ys = sorted({y for _, y in design["die"]})
    if len(xs) != 3 or len(ys) != 3:
        sys.exit(f"unit_areas: {args.def_file} has no L-shaped die")
    width, height = xs[-1] / unit, ys[-1] / unit
    notch_x, notch_y = xs[1] / unit, ys[1] / unit
    print(f"unit_areas: {args.def_file}: W {width:.3f} H {height:.3f}, notch from ({notch_x:.3f}, {notch_y:.3f})")

    # Sum each placed cell's LEF area into its unit and the leg that holds its centre
    area = defaultdict(lambda: [0.0, 0.0])
    count = defaultdict(int)
    macros = defaultdict(lambda: [0.0, 0.0])
    missing = set()
    for name, (master, place) in design["components"].items():
        if master.startswith(SKIP_PREFIXES):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        if place is None:
            sys.exit(f"unit_areas: {name} is not placed")
        cell_w, cell_h = sizes[master]
        x = int(place[1]) / unit
        y = int(place[2]) / unit
        rotated = place[3] in ("E", "W", "FE", "FW")
        centre_y = y + (cell_w if rotated else cell_h) / 2
        leg = 0 if centre_y >= notch_y else 1
        target = macros if master.startswith("fake") else area
        owner = units.get(name.replace("\\", ""), "(unreached)")
        target[owner][leg] += cell_w * cell_h
        if not master.startswith("fake"):
            count[owner] += 1
    if missing:
        sys.exit(f"unit_areas: no LEF size for {sorted(missing)[:5]}")

    # Leg areas of the L core, less the 2 um keep-out along the notch
    upper_leg = notch_x * (height - notch_y)
    lower_leg = width * notch_y
    lines = [f"{'unit':<16} {'cells':>7} {'upper um2':>10} {'lower um2':>10}"]
    totals = [0.0, 0.0]
    for name in sorted(area, key=lambda key: -sum(area[key])):
        upper, lower = area[name]
        totals[0] += upper
        totals[1] += lower
        lines.append(f"{name:<16} {count[name]:>7} {upper:>10.1f} {lower:>10.1f}")
    macro_area = [sum(value[leg] for value in macros.values()) for leg in (0, 1)]
    lines.append(f"{'cells':<16} {sum(count.values()):>7} {totals[0]:>10.1f} {totals[1]:>10.1f}")
    lines.append(f"{'macros':<16} {'':>7} {macro_area[0]:>10.1f} {macro_area[1]:>10.1f}")
    lines.append(f"{'leg area':<16} {'':>7} {upper_leg:>10.1f} {lower_leg:>10.1f}")
    lines.append(f"{'utilization':<16} {'':>7} {100 * (totals[0] + macro_area[0]) / upper_leg:>9.1f}% "
                 f"{100 * (totals[1] + macro_area[1]) / lower_leg:>9.1f}%")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")


if __name__ == "__main__":
    main()
