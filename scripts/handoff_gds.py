#!/usr/bin/env python3
# Hand-off stream of a routed level

import argparse
import re
import sys

import klayout.db as db


def fail(text):
    print(f"gds FAIL: {text}")
    sys.exit(1)


def read_outlines(path):
    """Outline polygons of the macros in a LEF, in microns."""
    with open(path) as handle:
        tokens = re.sub(r"#[^\n]*", "", handle.read()).split()
    outlines = {}
    index = 0
    while index < len(tokens):
        if tokens[index] == "PROPERTYDEFINITIONS":
            index = tokens.index("PROPERTYDEFINITIONS", index + 1) + 1
            continue
        if tokens[index] != "MACRO":
            index += 1
            continue
        name = tokens[index + 1]
        size = None
        origin = (0.0, 0.0)
        overlap = []
        layer = None
        index += 2
        while index < len(tokens) and tokens[index:index + 2] != ["END", name]:
            word = tokens[index]
            if word == "SIZE":
                size = (float(tokens[index + 1]), float(tokens[index + 3]))
                index += 4
            elif word == "ORIGIN" and layer is None:
                origin = (float(tokens[index + 1]), float(tokens[index + 2]))
                index += 3
            elif word == "LAYER":
                layer = tokens[index + 1]
                index += 2
            elif word == "RECT" and layer == "OVERLAP":
                x1, y1, x2, y2 = (float(value) for value in tokens[index + 1:index + 5])
                overlap.append(((x1, y1), (x2, y1), (x2, y2), (x1, y2)))
                index += 5
            elif word == "POLYGON" and layer == "OVERLAP":
                end = tokens.index(";", index)
                values = [float(value) for value in tokens[index + 1:end]]
                overlap.append(tuple(zip(values[0::2], values[1::2])))
                index = end + 1
            elif word in ("PIN", "OBS"):
                layer = None
                index += 1
            else:
                index += 1
        if size is None:
            fail(f"{path}: macro {name} has no SIZE")
        if not overlap:
            overlap = [((0.0, 0.0), (size[0], 0.0), size, (0.0, size[1]))]
        shift = (-origin[0], -origin[1])
        outlines[name] = [[(x + shift[0], y + shift[1]) for x, y in points] for points in overlap]
        index += 2
    return outlines


def kit_layers(path):
    with open(path) as handle:
        return {tuple(int(number) for number in pair)
                for pair in re.findall(r"<source>(\d+)/(\d+)@", handle.read())}


def layer_pair(text):
    layer, datatype = text.split("/")
    return int(layer), int(datatype)


parser = argparse.ArgumentParser(description="Hand-off GDS of a routed level")
parser.add_argument("--top", required=True)
parser.add_argument("--gds", required=True, help="merged stream of the level")
parser.add_argument("--out", required=True)
parser.add_argument("--lef", action="append", required=True,
                    help="LEF whose macros get their outline drawn, repeatable")
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--boundary", default="100/0", help="the kit's cell boundary layer")
parser.add_argument("--die", default="235/0", help="die area layer of the flow's stream")
args = parser.parse_args()

# read the sources
outlines = {}
for path in args.lef:
    found = read_outlines(path)
    if not found:
        fail(f"{path} has no macro")
    outlines.update(found)
    print(f"gds: {path}: outlines of {', '.join(sorted(found))}")
known = kit_layers(args.layers)
print(f"gds: {len(known)} kit layers in {args.layers}")
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: {args.gds}: {layout.cells()} cells, top {', '.join(tops)}")
if tops != [args.top]:
    fail(f"top cells are {tops}, not [{args.top}]")
if args.top not in outlines:
    fail(f"no LEF gives the outline of {args.top}")

boundary = layout.layer(*layer_pair(args.boundary))
die = layout.layer(*layer_pair(args.die))
scale = 1.0 / layout.dbu


def to_polygon(points):
    return db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in points])


# drop layers that the kit does not have
# The flow streams the floorplan's placement blockages on a layer number of
# its own choice, and at the top that is a shape over the whole notch.
for name in outlines:
    cell = layout.cell(name)
    if cell is None:
        continue
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = cell.shapes(index).size()
        if count and (info.layer, info.datatype) not in known:
            cell.shapes(index).clear()
            print(f"gds: {name}: dropped {count} shapes on {info.layer}/{info.datatype}, not a kit layer")

# draw the outlines
# Every block carries its outline on the kit's boundary layer, as the
# standard cells do, and the die area is redrawn to the same outline. The
# SRAMs have no layout in the kit, so their cells hold the outline alone.
for name, polygons in sorted(outlines.items()):
    cell = layout.cell(name)
    if cell is None:
        continue
    region = db.Region()
    for points in polygons:
        region.insert(to_polygon(points))
    region.merge()
    drawn = db.Region(cell.shapes(die))
    if not drawn.is_empty() and drawn.bbox() != region.bbox():
        fail(f"{name}: the LEF's outline {region.bbox()} is not the stream's die area {drawn.bbox()}")
    cell.shapes(boundary).clear()
    cell.shapes(boundary).insert(region)
    if cell.shapes(die).size():
        cell.shapes(die).clear()
        cell.shapes(die).insert(region)
    corners = "; ".join(" ".join(f"{point.x * layout.dbu:g},{point.y * layout.dbu:g}"
                                 for point in polygon.each_point_hull()) for polygon in region.each())
    print(f"gds: {name}: outline {corners} on {args.boundary}"
          + (f" and {args.die}" if cell.shapes(die).size() else ""))

options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(args.out, options)
print(f"gds: wrote {args.out}")
