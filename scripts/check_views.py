#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import filecmp
import json
import math
import os
import re
import statistics
import sys

import liberty

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SDCS = ("func.sdc", "shift.sdc")
ALL_CLOCKS = ("core_clk", "dfe_clk", "ring_clk", "scan_clk")
MODE_CLOCKS = {"func": ["core_clk", "dfe_clk", "ring_clk"], "shift": ["scan_clk"]}
# Ports that a mode holds by case analysis, which take no arc
MODE_CONSTANTS = {"func": ["scan_mode"], "shift": ["scan_mode", "scan_en"]}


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


def read_netlist_ports(path):
    """Port bits of module imc in the netlist, with their direction"""
    text = open(path).read()
    module = re.search(r"^module imc\b.*?^endmodule", text, re.M | re.S)
    if module is None:
        return None
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module.group(0), re.M):
        for name in (word.strip() for word in names.split(",")):
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_spef(path):
    """Design name, ports and count of nets of a SPEF"""
    design, program, ports, nets = None, None, set(), 0
    names = {}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*PROGRAM "):
                program = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET "):
                section = None
                nets += 1
            elif section == "names" and line.startswith("*") and " " in line:
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif section == "ports" and line.strip():
                ports.add(names.get(line.split()[0], line.split()[0]))
    return design, program, ports, nets


def corner_conditions(platform, corner):
    """Nominal process, voltage and temperature of one corner's sequential cells"""
    path = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib")
    text = open(path).read()
    return {name: float(re.search(rf"\b{name}\s*:\s*([-0-9.]+)", text).group(1))
            for name in ("nom_process", "nom_voltage", "nom_temperature")}


def table_values(group, templates, **conditions):
    return [liberty.Table(table, templates).lookup(**conditions) for table in group.groups
            if table.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]


def all_values(group):
    return [value for table in group.groups if "values" in table.complex for value in liberty.numbers(table.complex["values"][0])]


def check_model(check, path, mode, corner, ports, conditions):
    """One timing model: its corner, its pins and the sanity of its arcs; returns the clock-to-output median"""
    name = f"imc_{mode}_{corner}"
    try:
        library = liberty.read(path)
    except (ValueError, OSError) as error:
        check.expect("lib", False, f"{name}: does not parse: {error}")
        return None
    cells = library.find("cell")
    check.expect("lib", library.name() == name and [cell.name() for cell in cells] == ["imc"],
                 f"{name}: library {library.name()}, cells {[cell.name() for cell in cells]}")
    if len(cells) != 1:
        return None

    # One corner's conditions
    operating = library.find("operating_conditions")
    nominal = {key: float(library.attributes.get(key, "nan")) for key in conditions}
    supplies = {values[0]: float(values[1]) for values in library.complex.get("voltage_map", [])}
    check.expect("corner", all(abs(nominal[key] - conditions[key]) < 1e-6 for key in conditions) and len(operating) <= 1
                 and abs(supplies.get("VDD", -1) - conditions["nom_voltage"]) < 1e-6,
                 f"{name}: {nominal}, VDD {supplies.get('VDD')} V, {len(operating)} operating conditions, "
                 f"{corner} cells have {conditions}")

    # Pins against the netlist
    pins = liberty.pins(cells[0])
    check.expect("ports", set(pins) == set(ports), f"{name}: {len(pins)} pins against {len(ports)} netlist ports, "
                 f"missing {sorted(set(ports) - set(pins))[:3]}, extra {sorted(set(pins) - set(ports))[:3]}")

    # Arcs by kind and clock
    templates = liberty.templates(library)
    clocks = MODE_CLOCKS[mode]
    kinds = {}
    related = set()
    for pin_name, pin in pins.items():
        for group in pin.find("timing"):
            kind = group.attributes.get("timing_type", "combinational")
            kinds.setdefault(kind, set()).add(pin_name)
            if "related_pin" in group.attributes:
                related.add(group.attributes["related_pin"])
    check.expect("arcs", related == set(clocks), f"{name}: arcs relate to {sorted(related)}, the mode's clocks are {clocks}")
    outputs = {port for port, direction in ports.items() if direction == "output"}
    check.expect("arcs", kinds.get("rising_edge", set()) == outputs,
                 f"{name}: {len(kinds.get('rising_edge', set()))} of {len(outputs)} outputs have a clock-to-output arc")
    inputs = {port for port, direction in ports.items() if direction == "input"} - set(clocks)
    checked = kinds.get("setup_rising", set())
    unchecked = sorted(inputs - checked - set(MODE_CONSTANTS[mode]) - set(ALL_CLOCKS))
    check.expect("arcs", not unchecked and not checked & set(ALL_CLOCKS),
                 f"{name}: {len(checked)} inputs with a setup arc, untimed {unchecked[:4]}")
    for clock in clocks:
        tree = {kind for kind, owners in kinds.items() if clock in owners}
        check.expect("arcs", {"min_clock_tree_path", "max_clock_tree_path", "min_pulse_width"} <= tree,
                     f"{name}: {clock} has {sorted(tree)}")

    # Check the arc values
    # Values must be finite, late no earlier than early, and a path-delay budget equal at every clock slew.
    bad = []
    delays = []
    for pin_name, pin in pins.items():
        groups = pin.find("timing")
        for group in groups:
            values = all_values(group)
            if not values or any(not math.isfinite(value) or abs(value) > 1e5 for value in values):
                bad.append(f"{pin_name} {group.attributes.get('timing_type')}: values {values[:2]}")
        edges = [group for group in groups if group.attributes.get("timing_type") == "rising_edge"]
        if edges:
            low = [min(table_values(group, templates, input_net_transition=0.0, total_output_net_capacitance=4.0))
                   for group in edges]
            high = [max(table_values(group, templates, input_net_transition=0.0, total_output_net_capacitance=4.0))
                    for group in edges]
            delays.append(max(high))
            if min(low) <= 0 or max(high) < min(low):
                bad.append(f"{pin_name}: clock to output {min(low):.1f} to {max(high):.1f}")
        tree = {group.attributes.get("timing_type"): max(table_values(group, templates, input_net_transition=0.0))
                for group in groups if group.attributes.get("timing_type", "").endswith("clock_tree_path")}
        if len(tree) == 2 and not 0 < tree["min_clock_tree_path"] <= tree["max_clock_tree_path"]:
            bad.append(f"{pin_name}: clock tree {tree}")
        kinds_here = {group.attributes.get("timing_type") for group in groups}
        if "setup_rising" in kinds_here and "hold_rising" not in kinds_here:
            for group in groups:
                for table in group.groups:
                    rows = [liberty.numbers([row]) for row in table.complex.get("values", [[]])[0]]
                    if any(row != rows[0] for row in rows):
                        bad.append(f"{pin_name}: path-delay setup arc varies with the clock's slew")
                        break
    check.expect("arcs", not bad, f"{name}: {len(bad)} arcs out of bounds {bad[:3]}")
    if not delays:
        return None
    median = statistics.median(delays)
    print(f"  {name}: {sum(len(pin.find('timing')) for pin in pins.values())} arcs, "
          f"clock to output median {median:.1f} ps at 4 fF")
    return median


def check_outline(check, path, die, notch, def_file):
    """The L-shape view against the DEF"""
    import outline_view
    try:
        view = json.load(open(path))
    except (ValueError, OSError) as error:
        check.expect("outline", False, f"{path} does not parse: {error}")
        return
    width = max(x for x, y in die)
    height = max(y for x, y in die)
    close = lambda first, second: len(first) == len(second) and all(abs(a - b) < 1e-4 for a, b in zip(first, second))
    flat = lambda points: [value for point in points for value in point]
    check.expect("outline", close(flat(view.get("outline", [])), flat(die)), f"outline {view.get('outline')} against the DEF")
    check.expect("outline", close(view.get("bounding_box", []), [0.0, 0.0, width, height]),
                 f"bounding box {view.get('bounding_box')}")
    corners = view.get("notch", {}).get("corners", [])
    expected = [[notch[0], notch[1]], [notch[2], notch[1]], [notch[2], notch[3]], [notch[0], notch[3]]]
    check.expect("outline", close(flat(corners), flat(expected)) and close(view["notch"].get("inner_corner", []), expected[0]),
                 f"notch corners {corners} against {expected} from the DEF")
    _, placement = outline_view.blockages(open(def_file).read(), 1000)
    halo = view.get("halo", {})
    blockage = halo.get("placement_blockage") or []
    check.expect("outline", any(close(blockage, list(box)) for box in placement) and len(blockage) == 4
                 and close([halo.get("west", -1), halo.get("south", -1)], [notch[0] - blockage[0], notch[1] - blockage[1]]),
                 f"halo {halo.get('west')} um west and {halo.get('south')} um south, placement blockage {blockage}")
    layers = view.get("layers", {})
    wrong = [name for name, layer in layers.items() if layer.get("free") != (layer.get("shapes_in_notch") == 0)]
    check.expect("outline", set(layers) == set(outline_view.LAYERS) and not wrong,
                 f"{len(layers)} layers, free flags that contradict the shape counts {wrong}")
    gds = view.get("gds", {})
    masks = [shape["layer"] for shape in gds.get("in_notch", []) if shape.get("name")]
    check.expect("outline", gds.get("top_cell") == "imc" and not masks,
                 f"GDS top cell {gds.get('top_cell')}, layers of the map over the notch {masks}")
    busy = [name for name, layer in layers.items() if not layer.get("free")]
    print(f"  notch {corners[0] if corners else None} to {corners[2] if len(corners) > 2 else None}, "
          f"halo {halo.get('west')} / {halo.get('south')} um, layers over the notch in use {busy or 'none'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--func-sdc", help="the functional constraints, if not func.sdc of --constraints")
    parser.add_argument("--expect-fail", default="", help="comma-separated checks that must fail, and no others")
    args = parser.parse_args()
    check = Check()
    print(f"check_views: {args.views} against {args.def_file}")

    # files
    print("Files")
    libs = [f"imc_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    names = ["imc.lef", "imc.spef", "imc.v", "imc.gds", "imc.odb", "imc.def", "imc_outline.json"] + libs + list(SDCS)
    for name in names:
        path = os.path.join(args.views, name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        check.expect("files", size > 0, f"{name} {size} bytes")
    if check.failures:
        return verdict(check, args.expect_fail)
    for name, source in (("imc.v", args.netlist), ("imc.gds", args.gds), ("imc.odb", args.database),
                         ("imc.def", args.def_file)):
        check.expect("files", filecmp.cmp(os.path.join(args.views, name), source, shallow=False),
                     f"{name} is a copy of {source}")
    for name in SDCS:
        source = args.func_sdc if name == "func.sdc" and args.func_sdc else os.path.join(args.constraints, name)
        check.expect("files", filecmp.cmp(os.path.join(args.views, name), source, shallow=False),
                     f"{name} is a copy of {source}")
    ports = read_netlist_ports(os.path.join(args.views, "imc.v"))
    check.expect("ports", bool(ports), f"netlist: {len(ports or {})} port bits of module imc")
    ports = ports or {}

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
    check.expect("ports", set(signal) == set(def_pins) == set(ports),
                 f"{len(signal)} LEF signal pins, {len(def_pins)} DEF pins, {len(ports)} netlist ports, "
                 f"missing {sorted(set(ports) - set(signal))[:4]}, extra {sorted(set(signal) - set(ports))[:4]}")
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

    # L shape
    print("Outline")
    if notch:
        check_outline(check, os.path.join(args.views, "imc_outline.json"), die, notch, args.def_file)

    # timing models
    print("Timing models")
    for mode in MODES:
        medians = {}
        for corner in CORNERS:
            conditions = corner_conditions(args.platform, corner)
            median = check_model(check, os.path.join(args.views, f"imc_{mode}_{corner}.lib"), mode, corner, ports,
                                 conditions)
            if median is not None:
                medians[corner] = median
        # Check the corner order
        # A session that loaded one corner only would give the fast model the slow clock-to-output.
        if len(medians) == len(CORNERS):
            order = [medians[corner] for corner in CORNERS]
            check.expect("corner", order[0] > order[1] > order[2],
                         f"{mode}: clock to output falls from SS to TT to FF ({', '.join(f'{value:.1f}' for value in order)})")

    # parasitics
    print("Parasitics")
    design, program, spef_ports, nets = read_spef(os.path.join(args.views, "imc.spef"))
    check.expect("spef", design == "imc" and program == "OpenROAD", f"design {design}, written by {program}")
    check.expect("spef", nets > 0, f"{nets} nets")
    check.expect("ports", spef_ports == set(ports), f"SPEF: {len(spef_ports)} ports against {len(ports)}")

    return verdict(check, args.expect_fail)


def verdict(check, expect_fail):
    failed = sorted(set(check.failures))
    if expect_fail:
        wanted = sorted(set(expect_fail.split(",")))
        print(f"check_views: failures {failed}, expected {wanted}")
        if failed != wanted:
            print("check_views: FAIL, the bad case failed for another reason than the intended one")
            return 1
        print("check_views: PASS, the bad case was caught for the intended reason")
        return 0
    if failed:
        print(f"check_views: FAIL ({len(check.failures)} checks: {failed})")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
