"""Router metal over the cells' contact cuts"""

import argparse
import os
import re
import sys

import klayout.db as db

V0 = (18, 0)
M1 = (19, 0)
M1_WIDTH = 18
VIA12_M1 = (-9, -11, 9, 11)

POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"


def router_m1(def_file):
    """M1 that routing drew in the regular nets, in DEF units: wires, patches and V1 landings"""
    shapes = []
    landings = []
    in_nets = False
    statement = []
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
                layer_match = re.match(r"\s*(\S+)\s+(.*)", part, re.S)
                layer, rest = layer_match.group(1), layer_match.group(2)
                points = []
                for x, y in re.findall(POINT, rest):
                    last = points[-1] if points else (None, None)
                    points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
                if not points:
                    raise ValueError(f"unparsed routing: {part.strip()[:80]}")
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
                via = re.search(r"\)\s*(VIA12)\b", rest)
                x0, y0 = points[0]
                if layer == "M1" and rect:
                    dx1, dy1, dx2, dy2 = map(int, rect.groups())
                    shapes.append(db.Box(x0 + dx1, y0 + dy1, x0 + dx2, y0 + dy2))
                elif layer == "M1" and len(points) > 1:
                    (x1, y1), (x2, y2) = points[0], points[-1]
                    half = M1_WIDTH // 2
                    shapes.append(db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
                if via:
                    xv, yv = points[-1]
                    landings.append(db.Box(xv + VIA12_M1[0], yv + VIA12_M1[1], xv + VIA12_M1[2], yv + VIA12_M1[3]))
    return db.Region(shapes), db.Region(landings)


def cell_layers(def_file):
    """Every standard cell's V0 cuts and M1, placed, in DEF units (1 nm), from the cells' own layouts"""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
        os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
    ] + [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_32x46")]
    lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    lefdef.macro_resolution_mode = 2
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    v0_index = layout.find_layer(*V0)
    m1_index = layout.find_layer(*M1)
    if v0_index is None or m1_index is None:
        sys.exit(f"pin_cut_cover: FAIL the layout of {def_file} has no V0 or no M1 layer")
    to_nm = db.ICplxTrans(layout.dbu * 1000)
    cuts = db.Region()
    metal = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("fake"):
            continue
        cuts.insert(db.Region(instance.cell.begin_shapes_rec(v0_index)).transformed(instance.cplx_trans).transformed(to_nm))
        metal.insert(db.Region(instance.cell.begin_shapes_rec(m1_index)).transformed(instance.cplx_trans).transformed(to_nm))
    return cuts, metal


def sides_covered(cuts, metal):
    """For each cut, which of its four sides have M1 along their whole length just outside"""
    covered = {}
    for side, (dx1, dy1, dx2, dy2) in {
        "top": (0, 0, 0, 1), "bottom": (0, -1, 0, 0), "left": (-1, 0, 0, 0), "right": (0, 0, 1, 0),
    }.items():
        strips = db.Region()
        strips.merged_semantics = False
        keys = []
        for polygon in cuts.each():
            box = polygon.bbox()
            if side == "top":
                strip = db.Box(box.left, box.top, box.right, box.top + 1)
            elif side == "bottom":
                strip = db.Box(box.left, box.bottom - 1, box.right, box.bottom)
            elif side == "left":
                strip = db.Box(box.left - 1, box.bottom, box.left, box.top)
            else:
                strip = db.Box(box.right, box.bottom, box.right + 1, box.top)
            strips.insert(strip)
        open_parts = strips - metal
        open_strips = strips.interacting(open_parts)
        open_keys = {(p.bbox().left, p.bbox().bottom) for p in open_strips.each()}
        for polygon in strips.each():
            box = polygon.bbox()
            covered.setdefault(side, set())
            if (box.left, box.bottom) not in open_keys:
                covered[side].add((box.left, box.bottom))
    return covered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--list", type=int, default=10, help="how many places to print")
    parser.add_argument("--max", type=int, default=0, help="most covered cuts that pass")
    args = parser.parse_args()

    print(f"pin_cut_cover: reading router M1 from {args.def_file}")
    wires, landings = router_m1(args.def_file)
    metal = wires + landings
    print(f"pin_cut_cover: {wires.count()} router M1 wires and patches, {landings.count()} V1 landings")
    print("pin_cut_cover: reading the cells' cuts and M1 through their layouts")
    cuts, cell_metal = cell_layers(args.def_file)
    if cuts.count() == 0:
        sys.exit("pin_cut_cover: FAIL no contact cuts found, so nothing was checked")

    # Check the cuts under router M1
    # Only these cuts can change, and a cut stays flush where M1 ends at two opposite sides.
    touched = cuts.interacting(metal)
    metal_near = cell_metal.interacting(touched) + metal
    metal_near.merge()
    covered = sides_covered(touched, metal_near)
    widened = []
    for polygon in touched.each():
        box = polygon.bbox()
        strip_keys = {
            "top": (box.left, box.top), "bottom": (box.left, box.bottom - 1),
            "left": (box.left - 1, box.bottom), "right": (box.right, box.bottom),
        }
        inside = {side for side, key in strip_keys.items() if key in covered[side]}
        vertical_flush = "top" not in inside and "bottom" not in inside
        horizontal_flush = "left" not in inside and "right" not in inside
        if not vertical_flush and not horizontal_flush:
            widened.append(box)
    print(f"pin_cut_cover: {touched.count()} of {cuts.count()} contact cuts lie under router M1")
    by_wire = db.Region(widened).interacting(wires)
    wire_keys = {(p.bbox().left, p.bbox().bottom) for p in by_wire.each()}
    for box in widened[: args.list]:
        kind = "wire or patch" if (box.left, box.bottom) in wire_keys else "V1 landing"
        print(f"  cut with no flush pair of sides at ({box.left / 1000:.3f}, {box.bottom / 1000:.3f}) um, under a {kind}")
    print(f"pin_cut_cover: {len(wire_keys)} of them under router M1 wires or patches, {len(widened) - len(wire_keys)} under V1 landings alone")
    verdict = "PASS" if len(widened) <= args.max else "FAIL"
    print(f"pin_cut_cover: {verdict} {len(widened)} cuts under router M1 have M1 beyond them on both axes")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
