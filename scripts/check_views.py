#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import filecmp
import os
import re
import statistics
import sys

CORNERS = ("SS", "TT", "FF")
SDCS = ("func.sdc", "shift.sdc")


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, key, condition, message):
        print(f"  {'ok  ' if condition else 'FAIL'}  {key}: {message}")
        if not condition:
            self.failures.append(key)


def read_def_outline(path):
    """The die polygon and the signal pins' layers from the routed DEF"""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA (.*?);", text).group(1)
    die = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", block, re.S):
        body = match.group(3)
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        pins[match.group(1)] = set(re.findall(r"\+ LAYER (\S+)", body))
    return die, pins


def read_lef(path):
    """Size, pins with their layers and rectangles, and obstruction rectangles of the one macro"""
    macro = {"size": None, "pins": {}, "obs": [], "name": None}
    pin = None
    layer = None
    in_obs = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"layers": set(), "rects": [], "use": None}
        elif words[0] == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "LAYER":
            layer = words[1]
            if pin:
                macro["pins"][pin]["layers"].add(layer)
        elif words[0] in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
            xs, ys = values[0::2], values[1::2]
            rect = (layer, min(xs), min(ys), max(xs), max(ys))
            if pin:
                macro["pins"][pin]["rects"].append(rect)
            elif in_obs:
                macro["obs"].append(rect)
    return macro


def notch_of(die):
    """The cut-away box of an L die, from its six corners"""
    xs = sorted({x for x, y in die})
    ys = sorted({y for x, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        return None
    width, height = xs[-1], ys[-1]
    corners = set(die)
    for x in xs[1:2]:
        for y in ys[1:2]:
            if (x, y) in corners and (width, height) not in corners:
                return (x, y, width, height)
    return None


def inside(rect, box):
    """Overlap with positive area"""
    return rect[1] < box[2] and rect[3] > box[0] and rect[2] < box[3] and rect[4] > box[1]


def read_liberty(path):
    text = open(path).read()
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    pins = re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M)
    kinds = re.findall(r"timing_type\s*:\s*\"?(\w+)", text)
    # Clock-to-output: the table values of every rising_edge arc's cell_rise and cell_fall
    delays = []
    for chunk in re.split(r"\btiming\s*\(\s*\)\s*\{", text)[1:]:
        body = re.split(r"\b(?:pin|bus|cell)\s*\(", chunk)[0]
        if re.search(r"timing_type\s*:\s*\"?rising_edge", body):
            for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{.*?values\s*\(([^;]*)\)\s*;", body, re.S):
                delays += [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(1))]
    return cells, pins, kinds, delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--constraints", default="constraints")
    args = parser.parse_args()
    check = Check()
    print(f"check_views: {args.views} against {args.def_file}")

    # files
    print("Files")
    names = ["imc.lef", "imc.spef", "imc.v", "imc.gds"] + [f"imc_{corner}.lib" for corner in CORNERS] + list(SDCS)
    for name in names:
        path = os.path.join(args.views, name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        check.expect("files", size > 0, f"{name} {size} bytes")
    if check.failures:
        print(f"check_views: FAIL ({sorted(set(check.failures))})")
        return 1
    for name, source in (("imc.v", args.netlist), ("imc.gds", args.gds)):
        check.expect("files", filecmp.cmp(os.path.join(args.views, name), source, shallow=False),
                     f"{name} is a copy of {source}")
    for name in SDCS:
        check.expect("files", filecmp.cmp(os.path.join(args.views, name), os.path.join(args.constraints, name),
                                          shallow=False), f"{name} is a copy of {args.constraints}/{name}")

    # abstract
    print("Abstract")
    die, def_pins = read_def_outline(args.def_file)
    lef = read_lef(os.path.join(args.views, "imc.lef"))
    width = max(x for x, y in die)
    height = max(y for x, y in die)
    check.expect("lef", lef["name"] == "imc", f"macro {lef['name']}")
    check.expect("lef", lef["size"] is not None and abs(lef["size"][0] - width) < 1e-3
                 and abs(lef["size"][1] - height) < 1e-3, f"size {lef['size']} against the die {width} by {height}")
    notch = notch_of(die)
    check.expect("lef", notch is not None, f"notch {notch} from the L die")
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply = sorted(name for name in lef["pins"] if name not in signal)
    print(f"  {len(signal)} signal pins, supply pins {supply}, {len(lef['obs'])} obstruction shapes")
    check.expect("lef", set(signal) == set(def_pins),
                 f"{len(signal)} signal pins against {len(def_pins)} in the DEF, "
                 f"missing {sorted(set(def_pins) - set(signal))[:4]}, extra {sorted(set(signal) - set(def_pins))[:4]}")
    moved = sorted(name for name, pin in signal.items() if name in def_pins and pin["layers"] != def_pins[name])
    check.expect("lef", not moved, f"{len(moved)} pins on another layer than in the DEF {moved[:4]}")
    layers = {}
    for name, pin in signal.items():
        for layer in pin["layers"]:
            layers[layer] = layers.get(layer, 0) + 1
    print(f"  signal pins by layer: {dict(sorted(layers.items()))}")
    check.expect("lef", set(supply) == {"VDD", "VSS"}, f"supply pins {supply}")
    if notch:
        blocked = [rect for rect in lef["obs"] if inside(rect, notch)]
        check.expect("lef", not blocked, f"{len(blocked)} obstruction shapes in the notch {blocked[:2]}")
        reaching = sorted(name for name, pin in lef["pins"].items() if any(inside(rect, notch) for rect in pin["rects"]))
        check.expect("lef", not reaching, f"{len(reaching)} pins reach into the notch {reaching[:4]}")

    # timing models
    print("Timing models")
    clock_to_output = {}
    for corner in CORNERS:
        cells, pins, kinds, delays = read_liberty(os.path.join(args.views, f"imc_{corner}.lib"))
        arcs = {kind: kinds.count(kind) for kind in sorted(set(kinds))}
        check.expect("lib", cells == ["imc"], f"{corner}: cells {cells}")
        check.expect("lib", set(pins) == set(def_pins), f"{corner}: {len(pins)} pins against {len(def_pins)} in the DEF")
        check.expect("lib", arcs.get("setup_rising", 0) > 0 and arcs.get("hold_rising", 0) > 0
                     and arcs.get("rising_edge", 0) > 0, f"{corner}: {len(kinds)} arcs {arcs}")
        check.expect("lib", bool(delays), f"{corner}: {len(delays)} clock-to-output table values")
        if delays:
            clock_to_output[corner] = statistics.median(delays)
            print(f"  {corner}: clock-to-output median {clock_to_output[corner]:.1f}, "
                  f"range {min(delays):.1f} to {max(delays):.1f}")
    # One corner loaded a session: the fast model must not carry the slow clock-to-output
    if len(clock_to_output) == len(CORNERS):
        order = [clock_to_output[corner] for corner in CORNERS]
        check.expect("lib", order[0] > order[1] > order[2], "clock-to-output falls from SS to TT to FF")

    # parasitics
    print("Parasitics")
    design = None
    nets = 0
    with open(os.path.join(args.views, "imc.spef")) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
    check.expect("spef", design == "imc", f"design {design}")
    check.expect("spef", nets > 0, f"{nets} nets")

    if check.failures:
        print(f"check_views: FAIL ({len(check.failures)} checks: {sorted(set(check.failures))})")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
