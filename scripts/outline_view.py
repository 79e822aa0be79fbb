#!/usr/bin/env python3
"""Outline view of the L-shaped block for chip integration"""

import argparse
import json
import re
import sys

from check_views import notch_of, read_def_outline

LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9",
          "Pad"]
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"}
ROUTE_OPTIONS = {"SHAPE", "MASK", "STYLE", "TAPERRULE", "WIDTH"}


def read_lef(paths):
    """Routing widths, fixed vias and cell sizes from the LEFs"""
    widths, vias, sizes = {}, {}, {}
    for path in paths:
        layer = via = macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and macro is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and via is None and macro is None and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via:
                layer = words[1]
            elif words[0] == "RECT" and via:
                values = [float(word) for word in words[1:5]]
                vias[via].append((layer, *values))
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = layer = None
            elif words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return widths, vias, sizes


def def_vias(text, units):
    """Shapes of the DEF's own vias, by rule or by rectangles, in microns about the via's origin"""
    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return vias
    for body in section.group(1).split(";"):
        words = body.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        shapes = []
        if "+ VIARULE" in body:
            value = lambda key, count: [int(word) / units for word in words[words.index(key) + 1:words.index(key) + 1 + count]]
            cut_x, cut_y = value("CUTSIZE", 2)
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            space_x, space_y = value("CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = value("ENCLOSURE", 4)
            rows, columns = [int(word) for word in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3]] \
                if "ROWCOL" in words else (1, 1)
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            shapes.append((cut, -width / 2, -height / 2, width / 2, height / 2))
            shapes.append((bottom, -width / 2 - bottom_x, -height / 2 - bottom_y, width / 2 + bottom_x, height / 2 + bottom_y))
            shapes.append((top, -width / 2 - top_x, -height / 2 - top_y, width / 2 + top_x, height / 2 + top_y))
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            shapes.append((layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
        vias[name] = shapes
    return vias


def route_shapes(tokens, units, widths, vias, special):
    """Wires and vias of one net's routing, as (layer, x0, y0, x1, y1) in microns"""
    shapes = []
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] == "+" and index + 1 < count and tokens[index + 1] in ROUTE_STARTS:
            index += 2
        elif tokens[index] == "NEW":
            index += 1
        else:
            index += 1
            continue
        layer = tokens[index]
        index += 1
        width = widths.get(layer, 0.0)
        while index < count and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            index += 1 if tokens[index] == "TAPER" else 2
        if special and index < count and re.match(r"^\d+$", tokens[index]):
            width = int(tokens[index]) / units
            index += 1
        last = None
        while index < count and tokens[index] not in ("NEW", ";"):
            word = tokens[index]
            if word == "+":
                if index + 1 < count and tokens[index + 1] in ROUTE_OPTIONS:
                    index += 3
                    continue
                break
            if word == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                if last is not None:
                    # A regular wire extends half its width past each end, and a special wire ends flush
                    half = width / 2
                    along_x = special and last[1] == y and last[0] != x
                    along_y = special and last[0] == x and last[1] != y
                    shapes.append((layer, min(last[0], x) - (0 if along_x else half), min(last[1], y) - (0 if along_y else half),
                                   max(last[0], x) + (0 if along_x else half), max(last[1], y) + (0 if along_y else half)))
                last = (x, y)
                index = end + 1
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = [int(value) / units for value in tokens[index + 2:index + 6]]
                shapes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
                index += 7
            elif word == "VIRTUAL":
                end = tokens.index(")", index)
                last = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
                index = end + 1
            elif word == "MASK":
                index += 2
            elif word in vias:
                for via_layer, x0, y0, x1, y1 in vias[word]:
                    shapes.append((via_layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                index += 1
                if index < count and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
            else:
                raise ValueError(f"unexpected '{word}' in a route on {layer}")
    return shapes


def net_shapes(text, section, units, widths, vias, rules=None):
    block = re.search(r"^" + section + r" \d+ ;(.*?)^END " + section, text, re.M | re.S)
    if not block:
        raise ValueError(f"no {section} section")
    special = section == "SPECIALNETS"
    for statement in block.group(1).split(";\n"):
        if "+ ROUTED" not in statement and "+ FIXED" not in statement and "+ COVER" not in statement:
            continue
        # A net of a non-default rule is drawn at that rule's widths, every other net at the LEF's
        net_widths = widths
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        if rule and not special:
            if rule.group(1) not in (rules or {}):
                raise ValueError(f"net rule {rule.group(1)} is not in NONDEFAULTRULES")
            net_widths = {**widths, **rules[rule.group(1)]}
        tokens = statement.split() + [";"]
        for shape in route_shapes(tokens, units, net_widths, vias, special):
            yield shape
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            yield (layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units)


def component_boxes(text, units, sizes):
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block, re.M):
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        yield name, master, (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)


def pin_shapes(text, units):
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for body in block.split(";\n"):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if not place:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            values = [int(value) / units for value in (x0, y0, x1, y1)]
            if place.group(3) in ("N", "FN", "S", "FS"):
                sign = -1 if place.group(3) in ("S", "FS") else 1
                xs = sorted(x + sign * value for value in values[0::2])
                ys = sorted(y + sign * value for value in values[1::2])
            else:
                sign = -1 if place.group(3) in ("E", "FE") else 1
                xs = sorted(x + sign * value for value in values[1::2])
                ys = sorted(y - sign * value for value in values[0::2])
            yield (layer, xs[0], ys[0], xs[1], ys[1])


def blockages(text, units):
    block = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    routing, placement = [], []
    for line in (block.group(1).split(";") if block else []):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if not rect:
            continue
        box = tuple(int(value) / units for value in rect.groups())
        layer = re.search(r"- LAYER (\S+)", line)
        if layer:
            routing.append((layer.group(1), *box))
        elif "- PLACEMENT" in line:
            placement.append(box)
    return routing, placement


def gds_in_notch(path, notch, layer_map):
    """Shapes of the GDS whose area reaches into the notch, by GDS layer"""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box(*(round(value / layout.dbu) for value in notch))
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec_overlapping(index, box)) & db.Region(box)
        if region.is_empty():
            continue
        extent = region.bbox()
        found.append({
            "layer": f"{info.layer}/{info.datatype}",
            "name": layer_map.get((info.layer, info.datatype)),
            "extent": [round(value * layout.dbu, 4) for value in (extent.left, extent.bottom, extent.right, extent.top)],
        })
    return top.name, found


def gap(box, notch):
    """Distance from a box to the notch; negative where they overlap with positive area"""
    dx = max(notch[0] - box[2], box[0] - notch[2], 0.0)
    dy = max(notch[1] - box[3], box[1] - notch[3], 0.0)
    if dx == 0 and dy == 0:
        overlap_x = min(box[2], notch[2]) - max(box[0], notch[0])
        overlap_y = min(box[3], notch[3]) - max(box[1], notch[1])
        return -min(overlap_x, overlap_y) if overlap_x > 1e-9 and overlap_y > 1e-9 else 0.0
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layer-map", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, _ = read_def_outline(args.def_file)
    notch = notch_of(die)
    if notch is None:
        print(f"outline_view: FAIL, the die of {args.def_file} is no L: {die}")
        return 1
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths, lef_vias, sizes = read_lef(args.lef)
    # Widths of each non-default rule, such as the trunk's
    rules = {}
    block = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.M | re.S)
    for rule in re.split(r"^\s*- ", block.group(0) if block else "", flags=re.M)[1:]:
        name = rule.split()[0]
        rules[name] = {layer: int(width) / units for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    vias = {**lef_vias, **def_vias(text, units)}
    print(f"outline_view: notch {notch} of {args.def_file}")

    # Measure every shape of the block against the notch, by layer
    layers = {layer: {"shapes": 0, "in_notch": 0, "nearest": None} for layer in LAYERS}
    sources = (("special wiring", net_shapes(text, "SPECIALNETS", units, widths, vias)),
               ("signal wiring", net_shapes(text, "NETS", units, widths, vias, rules)),
               ("pins", pin_shapes(text, units)))
    for label, shapes in sources:
        count = 0
        for layer, *box in shapes:
            entry = layers.setdefault(layer, {"shapes": 0, "in_notch": 0, "nearest": None})
            distance = gap(box, notch)
            entry["shapes"] += 1
            count += 1
            if distance < 0:
                entry["in_notch"] += 1
            elif entry["nearest"] is None or distance < entry["nearest"]:
                entry["nearest"] = distance
        print(f"  {label}: {count} shapes")

    # Measure the cells against the notch
    routing, placement = blockages(text, units)
    cells_in_notch = []
    cell_gap = None
    cell_count = 0
    for name, master, box in component_boxes(text, units, sizes):
        cell_count += 1
        distance = gap(box, notch)
        if distance < 0:
            cells_in_notch.append(name)
        elif cell_gap is None or distance < cell_gap:
            cell_gap = distance
    print(f"  cells: {cell_count}, {len(cells_in_notch)} in the notch, nearest {cell_gap:.3f} um from it")

    # Take the halo from the placement blockage around the notch
    halo_box = next((box for box in placement if box[2] >= notch[2] and box[3] >= notch[3]
                     and box[0] <= notch[0] and box[1] <= notch[1]), None)
    blocked = sorted({layer for layer, *box in routing if gap(box, notch) < 0})
    view = {
        "design": "imc",
        "source": args.def_file,
        "units": "um",
        "bounding_box": [0.0, 0.0, max(x for x, y in die), max(y for x, y in die)],
        "outline": [list(point) for point in die],
        "notch": {
            "corners": [[notch[0], notch[1]], [notch[2], notch[1]], [notch[2], notch[3]], [notch[0], notch[3]]],
            "inner_corner": [notch[0], notch[1]],
            "width": round(notch[2] - notch[0], 4),
            "height": round(notch[3] - notch[1], 4),
        },
        "halo": {
            "placement_blockage": list(halo_box) if halo_box else None,
            "west": round(notch[0] - halo_box[0], 4) if halo_box else None,
            "south": round(notch[1] - halo_box[1], 4) if halo_box else None,
            "nearest_cell": round(cell_gap, 4) if cell_gap is not None else None,
            "cells_in_notch": len(cells_in_notch),
        },
        "layers": {},
    }
    for layer in LAYERS:
        entry = layers[layer]
        view["layers"][layer] = {
            "block_shapes": entry["shapes"],
            "shapes_in_notch": entry["in_notch"],
            "nearest_shape": round(entry["nearest"], 4) if entry["nearest"] is not None else None,
            "routing_blockage": layer in blocked,
            "free": entry["in_notch"] == 0,
        }
        print(f"  {layer:4s} {entry['shapes']:7d} shapes, {entry['in_notch']} in the notch, nearest "
              f"{'-' if entry['nearest'] is None else format(entry['nearest'], '.3f')} um, "
              f"routing blockage {'yes' if layer in blocked else 'no'}")
    # Find the mask layers over the notch
    # Only layers of the platform's map are masks.
    layer_map = {(int(number), int(datatype)): name for name, number, datatype in
                 re.findall(r"'([\w.]+) : (\d+)/(\d+)'", open(args.layer_map).read())}
    top, found = gds_in_notch(args.gds, notch, layer_map)
    view["gds"] = {"top_cell": top, "in_notch": found}
    for shape in found:
        print(f"  GDS {shape['layer']} ({shape['name'] or 'not a layer of the map'}) over the notch, "
              f"extent {shape['extent']}")
    print(f"  GDS {top}: {len(found)} layers reach into the notch")

    # Keep each point and box on one line
    text = json.dumps(view, indent=2)
    text = re.sub(r"\[\s*(-?[\d.]+(?:,\s*-?[\d.]+)*)\s*\]", lambda match: "[" + ", ".join(value.strip() for value in match.group(1).split(",")) + "]",
                  text)
    with open(args.output, "w") as handle:
        handle.write(text + "\n")
    busy = [layer for layer in LAYERS if layers[layer]["in_notch"]] + [shape["name"] for shape in found if shape["name"]]
    print(f"outline_view: {len(LAYERS) - len(busy)} of {len(LAYERS)} layers free over the notch"
          f"{', shapes on ' + ', '.join(busy) if busy else ''}; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
