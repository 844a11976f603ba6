#!/usr/bin/env python3
# Bad hand-off streams

import argparse
import re
import sys

import klayout.db as db


def say(text):
    print(f"case: {text}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology file")
parser.add_argument("--box", metavar="LAYER", help="a 1 um square on LAYER in the middle of the notch")
parser.add_argument("--wires", metavar="LAYER,...", help="wires on each LAYER that cross an inner edge of the notch")
parser.add_argument("--depth", type=float, default=0.077, help="how far the wires reach into the notch, in um")
parser.add_argument("--shift", metavar="CELL", help="move the top's first placement of CELL by one site")
arguments = parser.parse_args()

with open(arguments.layer_map) as handle:
    layer_map = {name: (int(layer), int(datatype))
                 for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", handle.read())}

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
units = 1.0 / layout.dbu

# take the notch from the boundary
boundary = db.Region(top.shapes(layout.layer(*layer_map["BOUNDARY"]))).merged()
notch = (db.Region(boundary.bbox()) - boundary).merged()
if notch.count() != 1:
    say(f"FAIL the boundary leaves {notch.count()} notch pieces")
    sys.exit(1)
area = notch.bbox()
outline = boundary.bbox()
say(f"notch ({area.left / units:g}, {area.bottom / units:g}) to ({area.right / units:g}, {area.top / units:g}) um")


def add(layer_name, box):
    top.shapes(layout.layer(*layer_map[layer_name])).insert(box)
    say(f"{layer_name} box ({box.left / units:g}, {box.bottom / units:g}) to ({box.right / units:g}, {box.top / units:g}) um")


# square in the middle of the notch
if arguments.box:
    centre = area.center()
    half = round(0.5 * units)
    add(arguments.box, db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

# wires from the core across the notch's inner edges near its inner corner,
# alternately across the vertical and the horizontal edge
if arguments.wires:
    depth = round(arguments.depth * units)
    width = round(0.036 * units)
    length = round(2.0 * units)
    into_x = -1 if area.left == outline.left else 1
    into_y = 1 if area.top == outline.top else -1
    vertical_edge = area.right if into_x < 0 else area.left
    horizontal_edge = area.bottom if into_y > 0 else area.top
    for index, layer_name in enumerate(arguments.wires.split(",")):
        step = round((index + 1) * units)
        if index % 2 == 0:
            y = horizontal_edge + into_y * step
            x1, x2 = sorted((vertical_edge - into_x * length, vertical_edge + into_x * depth))
            add(layer_name, db.Box(x1, y - width // 2, x2, y + width // 2))
        else:
            x = vertical_edge + into_x * step
            y1, y2 = sorted((horizontal_edge - into_y * length, horizontal_edge + into_y * depth))
            add(layer_name, db.Box(x - width // 2, y1, x + width // 2, y2))

# one placement moved by a site, as a base layer change would
if arguments.shift:
    placements = [instance for instance in top.each_inst() if instance.cell.name == arguments.shift]
    if not placements:
        say(f"FAIL the top places no {arguments.shift}")
        sys.exit(1)
    placements[0].transform(db.Trans(round(0.054 * units), 0))
    say(f"moved a placement of {arguments.shift} by 0.054 um")

layout.write(arguments.out)
say(f"wrote {arguments.out}")
