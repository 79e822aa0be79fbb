#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R90", "W": "R270", "FE": "MYR90", "FW": "MXR90"}
CLOCKS = ("core_clk", "dfe_clk", "ring_clk")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out", "rdata_out"}
MACROS = {
    "u_ibuf_a0": ("fakeregfile_128x64", "MY"), "u_ibuf_a1": ("fakeregfile_128x64", "R0"),
    "u_ibuf_b0": ("fakeregfile_128x64", "MY"), "u_ibuf_b1": ("fakeregfile_128x64", "R0"),
    "u_coef_0": ("fakeram_32x46", None), "u_coef_1": ("fakeram_32x46", None), "u_coef_2": ("fakeram_32x46", None),
    "u_obuf_0": ("fakeregfile_64x64", "R0"), "u_obuf_1": ("fakeregfile_64x64", "R0"),
}


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, key, condition, message):
        if condition:
            print(f"  ok    {key}: {message}")
        else:
            print(f"  FAIL  {key}: {message}")
            self.failures.append(key)


def read_settings(paths):
    values = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}\"")
    return values


def read_lef_sizes():
    sizes = {}
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    for path in glob.glob(os.path.join(platform, "*.lef")):
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "special": []}
    section = None
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = re.search(r"DIEAREA (.*?);", text).group(1)
    design["die"] = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", points)]
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, rows, step_x, step_y = map(int, match.groups())
        design["rows"].append((x, y, x + count * max(step_x, 1), y + rows * max(step_y, 1)))
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", block, re.S):
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        design["components"][match.group(1)] = (match.group(2), place.groups() if place else None)
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", block, re.S):
        body = match.group(3)
        if "+ USE POWER" in body or "+ USE GROUND" in body:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        layer = re.search(r"\+ LAYER (\S+)", body)
        design["pins"][match.group(1)] = (tuple(map(int, place.groups())) if place else None,
                                          layer.group(1) if layer else None)
    block = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for line in (block.group(1).split(";") if block else []):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if not rect:
            continue
        layer = re.search(r"LAYER (\S+)", line)
        partial = re.search(r"PARTIAL (\S+)", line)
        design["blockages"].append((layer.group(1) if layer else "PLACEMENT",
                                    float(partial.group(1)) if partial else None, tuple(map(int, rect.groups()))))
    block = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for statement in re.split(r"\+ ROUTED|\bNEW\b", block.group(1) if block else ""):
        words = re.match(r"\s*(\S+)\s+(\d+)", statement)
        if not words:
            continue
        half = int(words.group(2)) // 2
        xs, ys = [], []
        for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", statement):
            xs.append(int(px) if px != "*" else xs[-1])
            ys.append(int(py) if py != "*" else ys[-1])
        if not xs:
            continue
        # A special wire ends flush with its path, so only its width widens it
        along_x = len(set(ys)) == 1 and len(set(xs)) > 1
        along_y = len(set(xs)) == 1 and len(set(ys)) > 1
        design["special"].append((words.group(1), min(xs) - (0 if along_x else half), min(ys) - (0 if along_y else half),
                                  max(xs) + (0 if along_x else half), max(ys) + (0 if along_y else half)))
    return design


def read_netlist(path):
    """Instances with their cell and pin-to-net map, and the port names"""
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances[name.lstrip("\\")] = (cell, {p: n.lstrip("\\") for p, n in pins.items()})
    return instances


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, each over the ones before")
    parser.add_argument("--pins", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", choices=("placed", "final"), default="placed")
    parser.add_argument("--expect-fail", default="", help="comma-separated checks that must fail, and no others")
    args = parser.parse_args()
    check = Check()
    settings = read_settings(args.settings)
    sizes = read_lef_sizes()
    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    unit = design["units"]

    # outline
    print("Outline")
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    check.expect("outline", len(die) == 6 and len(xs) == 3 and len(ys) == 3,
                 f"die is an L of {len(die)} corners")
    notch_x, notch_y = (xs[1], ys[1]) if len(xs) == 3 and len(ys) == 3 else (width, height)
    inside = [(x, y) for x, y in die if x == width and y == height]
    check.expect("outline", not inside, "the northeast corner of the bounding box is cut away")
    ratio = width / height
    check.expect("outline", abs(ratio - float(settings["aspect_ratio"])) < 0.01, f"W/H is {ratio:.3f}")
    notch_w, notch_h = (width - notch_x) / width, (height - notch_y) / height
    check.expect("outline", abs(notch_w - float(settings["notch_width_share"])) < 0.005
                 and abs(notch_h - float(settings["notch_height_share"])) < 0.005,
                 f"notch is {notch_w:.3f} W by {notch_h:.3f} H")
    recorded = [float(value) for value in settings["outline"].split()]
    check.expect("outline", len(recorded) == 2 and abs(width - recorded[0] * unit) <= 1 and abs(height - recorded[1] * unit) <= 1,
                 f"W {width / unit:.3f} um, H {height / unit:.3f} um against the recorded {settings['outline']}")
    l_area = (width * height - (width - notch_x) * (height - notch_y)) / unit ** 2
    print(f"  W {width / unit:.3f} um, H {height / unit:.3f} um, L core {l_area:.1f} um2")

    # utilization
    print("Utilization")
    cell_area = macro_area = 0.0
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            check.expect("utilization", False, f"no LEF size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fake"):
            macro_area += area
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += area
    utilization = (cell_area + macro_area) / l_area
    start = float(settings["start_utilization"])
    under = float(settings["utilization_under"])
    over = float(settings["utilization_window"]) + (float(settings["final_growth"]) if args.stage == "final" else 0.0)
    print(f"  cells {cell_area:.1f} um2 without taps and fill, macros {macro_area:.1f} um2, "
          f"utilization {100 * utilization:.2f}%")
    check.expect("utilization", start - under <= utilization <= start + over,
                 f"{100 * utilization:.2f}% is {100 * (utilization - start):+.2f} points from the recorded start of "
                 f"{100 * start:.2f}%, allowed {-100 * under:.1f} to {100 * over:+.1f}")

    # notch
    print("Notch")
    keep = round(float(settings["notch_keepout"]) * unit)
    notch = (notch_x, notch_y, width, height)
    guard = (notch_x - keep, notch_y - keep, width, height)
    intruders = []
    for name, (master, place) in design["components"].items():
        if not place:
            intruders.append(f"{name} unplaced")
            continue
        x, y = int(place[1]), int(place[2])
        w, h = sizes.get(master, (0, 0))
        if ORIENT.get(place[3], "R0") in ("R90", "R270", "MYR90", "MXR90"):
            w, h = h, w
        if overlaps((x, y, x + round(w * unit), y + round(h * unit)), guard):
            intruders.append(name)
    check.expect("notch", not intruders, f"{len(intruders)} cells within the notch or 2 um of it {intruders[:3]}")
    rows = [row for row in design["rows"] if overlaps(row, guard)]
    check.expect("notch", not rows, f"{len(rows)} rows reach the notch keep-out")
    special = [shape for shape in design["special"] if overlaps(shape[1:], notch)]
    check.expect("notch", not special, f"{len(special)} supply shapes in the notch {special[:2]}")
    pins = [name for name, (place, layer) in design["pins"].items()
            if place and notch_x < place[0] and notch_y < place[1]]
    check.expect("notch", not pins, f"{len(pins)} pins in the notch")
    blocked = {layer for layer, partial, box in design["blockages"]
               if layer != "PLACEMENT" and box[0] <= notch_x and box[1] <= notch_y and box[2] >= width and box[3] >= height}
    missing = [f"M{index}" for index in range(1, 10) if f"M{index}" not in blocked]
    check.expect("notch", not missing, f"routing blockages over the notch, missing on {missing}")
    placement = [box for layer, partial, box in design["blockages"] if layer == "PLACEMENT" and partial is None]
    check.expect("notch", any(b[0] <= guard[0] and b[1] <= guard[1] and b[2] >= width and b[3] >= height
                              for b in placement), "a placement blockage covers the notch and its keep-out")
    reserve = [box for layer, partial, box in design["blockages"] if layer == "PLACEMENT" and partial
               and box[0] <= notch_x <= box[2] and box[1] - 2 * keep <= notch_y <= box[3] + 2 * keep]
    check.expect("corner", bool(reserve), f"{len(reserve)} density limits at the inner corner")

    # pins
    print("Pins")
    wrong = []
    south_center = float(settings["south_pin_center_share"]) * width
    listed = 0
    for line in open(args.pins):
        words = line.split()
        if len(words) != 3 or words[0].startswith("#"):
            continue
        port, edge = words[0], words[1]
        match = re.match(r"(\w+)\[(\d+):(\d+)\]$", port)
        if match:
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            names = [f"{match.group(1)}[{bit}]" for bit in range(low, high + 1)]
        else:
            names = [port]
        for name in names:
            listed += 1
            place, layer = design["pins"].get(name, (None, None))
            if not place:
                wrong.append(f"{name} missing")
                continue
            x, y = place
            good = {"west": x <= 100 and notch_y < y < height,
                    "east": x >= width - 100 and 0 < y < notch_y,
                    "south": y <= 100 and abs(x - south_center) < 30 * unit}.get(edge, False)
            if not good:
                wrong.append(f"{name} at ({x / unit:.2f}, {y / unit:.2f}) not on {edge}")
    check.expect("pins", listed == len(design["pins"]), f"pin file lists {listed} of {len(design['pins'])} ports")
    check.expect("pins", not wrong, f"{len(wrong)} pins off their planned edge {wrong[:3]}")

    # macros
    print("Macros")
    found = {}
    for name, (master, place) in design["components"].items():
        if master.startswith("fake"):
            for wrapper in MACROS:
                if re.search(rf"(^|[./]){wrapper}[./]u_macro$", name):
                    found[wrapper] = (master, place)
    check.expect("macros", len(found) == 9, f"{len(found)} of nine macros found")
    grid = round(0.001 * unit)
    for wrapper, (master, orient) in MACROS.items():
        if wrapper not in found:
            continue
        got_master, place = found[wrapper]
        x, y, got = int(place[1]), int(place[2]), ORIENT.get(place[3])
        w, h = (round(v * unit) for v in sizes[got_master])
        box = (x, y, x + w, y + h)
        # Pins sit 0.06 um above a multiple of 0.048 um, so the M4 tracks meet them when y is such a multiple
        on_track = y % round(0.048 * unit) == 0
        good = got_master == master and x % grid == 0 and on_track and place[0] in ("FIXED", "FIRM")
        if wrapper.startswith("u_ibuf"):
            good &= got == orient and height - box[3] < 0.1 * unit and box[2] <= notch_x - keep
        elif wrapper == "u_coef_2":
            # The settings place it south of the inner corner, or north of it in the upper leg
            north = float(settings["coef2_place"].split()[1]) > 0
            good &= (box[1] >= notch_y and box[2] <= notch_x - keep) if north else box[3] <= notch_y - keep
            good &= abs(box[2] - notch_x) < 0.3 * width
        elif wrapper.startswith("u_coef"):
            good &= box[3] <= notch_y and 0.45 * width < box[0] < 0.75 * width
        else:
            good &= got == orient and box[3] <= notch_y and box[0] > 0.7 * width
        check.expect("macros", good, f"{wrapper} {got_master} {got} at ({x / unit:.3f}, {y / unit:.3f})")
    pairs = [("u_ibuf_a0", "u_ibuf_a1"), ("u_ibuf_b0", "u_ibuf_b1")]
    for west, east in pairs:
        if west in found and east in found:
            gap = (int(found[east][1][1]) - int(found[west][1][1])) / unit - sizes[found[west][0]][0]
            check.expect("macros", abs(gap - float(settings["ibuf_channel"])) < 0.5, f"{west}|{east} channel {gap:.2f} um")
    if "u_obuf_0" in found and "u_obuf_1" in found:
        check.expect("macros", found["u_obuf_0"][1][2] == found["u_obuf_1"][1][2], "output buffers side by side")

    # routing layers
    print("Layers")
    for key in ("signal_layers", "clock_layers"):
        match = re.match(r"M(\d)-M(\d)$", settings.get(key, ""))
        check.expect("layers", bool(match) and 1 <= int(match.group(1)) <= int(match.group(2)) <= 7
                     and (key != "signal_layers" or int(match.group(2)) == 7),
                     f"{key} {settings.get(key)} within M1-M7")

    # scan chains
    print("Scan chains")
    instances = read_netlist(args.netlist)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                # Split a macro's bus connection into its bit nets
                for bit in net.strip("{}").split(","):
                    drivers[bit.strip()] = name
    memo = {}

    def clocks_of(net, depth=0):
        if net in memo:
            return memo[net]
        found_clocks = set()
        if net in CLOCKS:
            found_clocks.add(net)
        elif net in drivers and depth < 16:
            cell, pins = instances[drivers[net]]
            if not cell.startswith(("SDF", "DFF")):
                for pin, source in pins.items():
                    if pin in OUTPUT_PINS or (cell.startswith("ICG") and pin != "CLK"):
                        continue
                    found_clocks |= clocks_of(source, depth + 1)
        memo[net] = found_clocks
        return found_clocks

    def source_of(net):
        for _ in range(4):
            if net not in drivers:
                return ("port", net)
            cell, pins = instances[drivers[net]]
            if cell.startswith(("SDF", "DFF")):
                return ("flop", drivers[net])
            if not cell.startswith(("BUF", "INV", "HB")):
                return None
            net = pins.get("A")
        return None

    flops = {name: pins for name, (cell, pins) in instances.items() if cell.startswith("SDF")}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((name, pin))

    def next_in_chain(net, index):
        """The scan input or scan_out buffer that a chain net reaches, through repair buffers"""
        frontier = [net]
        for _ in range(8):
            relays = []
            for current in frontier:
                for name, pin in loads.get(current, []):
                    if pin == "SI" and name in flops:
                        return ("flop", name)
                    if pin == "A" and name == f"scan_out_{index}_buf":
                        return ("out", name)
                    if pin == "A" and instances[name][0].startswith(("BUF", "INV", "HB")):
                        relays.append(instances[name][1].get("Y"))
            if not relays:
                return None
            frontier = relays
        return None

    def reaches_port(net, index):
        """Whether a scan_out buffer's output reaches its port, through repair buffers alone"""
        for _ in range(8):
            if net == f"scan_out_{index}_net":
                return True
            relays = [instances[name][1].get("Y") for name, pin in loads.get(net, [])
                      if pin == "A" and instances[name][0].startswith(("BUF", "HB"))]
            if len(relays) != 1 or len(loads.get(net, [])) != 1:
                return False
            net = relays[0]
        return False

    domain = {}
    for name, pins in flops.items():
        seen = sorted(clocks_of(pins.get("CLK", "")))
        domain[name] = seen[0] if len(seen) == 1 else None
    unclassed = [name for name, value in domain.items() if value is None]
    check.expect("scan", not unclassed, f"{len(flops)} scan flops, {len(unclassed)} without one functional clock")
    limit = int(settings["max_chain_length"])
    chained = set()
    for index in range(10):
        want = "core_clk" if index < 8 else ("dfe_clk" if index == 8 else "ring_clk")
        step = next_in_chain(f"scan_in[{index}]", index)
        chain = []
        while step and step[0] == "flop" and len(chain) <= len(flops):
            chain.append(step[1])
            step = next_in_chain(flops[step[1]].get("QN"), index)
        out = bool(step) and step[0] == "out" and reaches_port(instances[step[1]][1].get("Y"), index)
        domains = {domain.get(name) for name in chain}
        last = chain[-1] if chain else None
        source = source_of(flops[last].get("D", "")) if last else None
        first_stage = bool(source) and (source[0] == "port" or domain.get(source[1]) != domain.get(last))
        chained |= set(chain)
        check.expect("scan", chain and domains == {want} and len(chain) <= limit and bool(out) and not first_stage,
                     f"chain {index}: {len(chain)} flops of {sorted(map(str, domains))}, "
                     f"reaches scan_out {out}, ends on {last} (first synchronizer stage {first_stage})")
    check.expect("scan", chained == set(flops), f"{len(chained)} of {len(flops)} scan flops on a chain")

    if args.expect_fail:
        wanted = set(args.expect_fail.split(","))
        found = set(check.failures)
        print(f"check_floorplan: failures {sorted(found)}, expected {sorted(wanted)}")
        if found != wanted:
            reasons = []
            if wanted - found:
                reasons.append(f"was not caught on {sorted(wanted - found)}")
            if found - wanted:
                reasons.append(f"also failed on {sorted(found - wanted)}")
            print(f"check_floorplan: FAIL, the bad case {' and '.join(reasons)}")
            return 1
        print("check_floorplan: PASS, the bad case was caught")
        return 0
    if check.failures:
        print(f"check_floorplan: FAIL ({len(check.failures)} checks: {sorted(set(check.failures))})")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
