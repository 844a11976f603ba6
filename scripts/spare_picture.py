#!/usr/bin/env python3
"""Spare cell picture"""
import argparse
import re
import subprocess
import sys


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Draw a routed level's cells with its spare cells and their groups.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF with cell and macro sizes")
    parser.add_argument("--config", action="append", required=True,
                        help="layout settings that hold SPARE_GROUPS and SPARE_DISTANCE, once for each file")
    parser.add_argument("--scale", type=float, default=8.0, help="pixels per um")
    parser.add_argument("--used", help="change list whose spares are drawn apart, in green")
    args = parser.parse_args()

    # read the spares that a change list uses
    used = set()
    if args.used:
        with open(args.used) as changes:
            for line in changes:
                words = line.split("#", 1)[0].split()
                if words[:1] in (["connect"], ["disconnect"]) and len(words) > 1 and words[1].startswith("spare_"):
                    used.add(words[1])
        if not used:
            sys.exit(f"spare_picture: FAIL {args.used} uses no spare")

    # read the groups from the settings, lines joined
    settings = ""
    for name in args.config:
        with open(name) as config:
            settings += config.read().replace("\\\n", " ") + "\n"
    found = {}
    for key in ("SPARE_GROUPS", "SPARE_DISTANCE"):
        match = re.search(r"^export %s = (.*)$" % key, settings, re.M)
        if not match:
            sys.exit(f"spare_picture: FAIL no {key} in {' '.join(args.config)}")
        found[key] = match.group(1).split()
    groups = found["SPARE_GROUPS"]
    distance = float(found["SPARE_DISTANCE"][0])

    # read the layout
    sizes = lef_sizes(args.lef)
    with open(args.def_file) as layout:
        text = layout.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+ SOURCE \S+ )?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            sys.exit(f"spare_picture: FAIL no size for {master}")
        if master.startswith(("FILLER", "DECAP", "TAP")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, int(x) / units, int(y) / units, width, height))
    spares = [c for c in cells if c[0].startswith("spare_")]
    if not spares:
        sys.exit("spare_picture: FAIL no spare cells in the layout")
    missing = used - {c[0] for c in spares}
    if missing:
        sys.exit(f"spare_picture: FAIL the change list names spares that the layout lacks, such as {sorted(missing)[0]}")
    print(f"spare_picture: {len(cells)} cells, {len(spares)} spares, {len(used)} of them used")

    # paint macros, cells and spares
    scale = args.scale
    width = int(die[2] * scale) + 1
    height = int(die[3] * scale) + 1
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def box(x0, y0, x1, y1, colour, grow=0):
        for row in range(max(0, int(y0 * scale) - grow), min(height, int(y1 * scale) + 1 + grow)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(x0 * scale) - grow), min(width, int(x1 * scale) + 1 + grow)):
                line[column] = colour

    for name, master, x, y, w, h in cells:
        if name.startswith("spare_"):
            continue
        if master.startswith(("fakeram", "ifu_thread")):
            box(x, y, x + w, y + h, (110, 110, 130))
        else:
            box(x, y, x + w, y + h, (200, 200, 200))

    # outline the area that each group covers
    for entry in groups:
        gx, gy = (float(v) for v in entry.split(":")[1].split(","))
        steps = int(4 * distance * scale)
        for step in range(steps):
            along = 4 * distance * step / steps
            side, offset = divmod(along, distance)
            dx = [distance - offset, -offset, offset - distance, offset][int(side)]
            dy = [offset, distance - offset, -offset, offset - distance][int(side)]
            column, row = int((gx + dx) * scale), int((gy + dy) * scale)
            if 0 <= column < width and 0 <= row < height:
                pixels[height - 1 - row][column] = (40, 90, 220)
        box(gx - 0.6, gy - 0.6, gx + 0.6, gy + 0.6, (40, 90, 220))

    for name, master, x, y, w, h in spares:
        if name not in used:
            box(x, y, x + w, y + h, (220, 0, 0), grow=1)
    for name, master, x, y, w, h in spares:
        if name in used:
            box(x, y, x + w, y + h, (0, 150, 0), grow=2)

    # write the picture
    portable = args.picture + ".ppm"
    with open(portable, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (width, height))
        for line in pixels:
            out.write(bytes(value for pixel in line for value in pixel))
    subprocess.run(["convert", portable, args.picture], check=True)
    subprocess.run(["rm", "-f", portable], check=True)
    print(f"spare_picture: wrote {args.picture}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
