#!/usr/bin/env python3
# Wire density of the top around the notch

import argparse
import os
import re
import subprocess
import sys

from external import fail, read_def, read_tech

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")

# colour ramp from empty to full scale
RAMP = ((0.0, (255, 255, 255)), (0.25, (255, 230, 90)), (0.5, (240, 130, 30)),
        (0.75, (200, 30, 30)), (1.0, (70, 0, 40)))


def colour(share):
    share = min(max(share, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + part * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--thread-lef", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--window", default="0 80 180 226.56", help="x1 y1 x2 y2 in um")
    parser.add_argument("--tile", type=float, default=1.28)
    parser.add_argument("--scale", type=int, default=2, help="pixels a tile")
    parser.add_argument("--full", type=float, default=0.6, help="density at the top of the ramp")
    parser.add_argument("--font", default="DejaVu-Sans")
    args = parser.parse_args()

    # read the layout
    tech = read_tech(args.tech_lef, 1000)
    dbu, die, _, components, wires, _ = read_def(args.def_path, tech)
    print(f"density: read {args.def_path}, {len(wires)} wire segments")
    text = open(args.def_path).read()
    notch = re.search(r"- LAYER M1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not notch:
        fail(f"no notch obstruction on M1 in {args.def_path}")
    notch = [int(value) / dbu for value in notch.groups()]
    size = re.search(r"MACRO ifu_thread.*?SIZE ([\d.]+) BY ([\d.]+)", open(args.thread_lef).read(), re.S)
    if not size:
        fail(f"no ifu_thread size in {args.thread_lef}")
    copies = [(x / dbu, y / dbu, x / dbu + float(size.group(1)), y / dbu + float(size.group(2)))
              for master, x, y, _ in components.values() if master == "ifu_thread"]
    if len(copies) != 4:
        fail(f"{len(copies)} partition copies in {args.def_path}, expected 4")

    # add each wire's area to the tiles it covers
    x1, y1, x2, y2 = (float(value) for value in args.window.split())
    columns = int((x2 - x1) / args.tile + 0.999)
    rows = int((y2 - y1) / args.tile + 0.999)
    area = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}
    for _, layer, ax, ay, bx, by, width, _ in wires:
        if layer not in area:
            continue
        half = width / 2
        left, right = (min(ax, bx) - half) / dbu, (max(ax, bx) + half) / dbu
        bottom, top = (min(ay, by) - half) / dbu, (max(ay, by) + half) / dbu
        first_column = max(int((left - x1) // args.tile), 0)
        last_column = min(int((right - x1) // args.tile), columns - 1)
        first_row = max(int((bottom - y1) // args.tile), 0)
        last_row = min(int((top - y1) // args.tile), rows - 1)
        for row in range(first_row, last_row + 1):
            row_low = y1 + row * args.tile
            height = min(top, row_low + args.tile) - max(bottom, row_low)
            for column in range(first_column, last_column + 1):
                column_low = x1 + column * args.tile
                span = min(right, column_low + args.tile) - max(left, column_low)
                if height > 0 and span > 0:
                    area[layer][row][column] += height * span

    # report the densest tile of each layer in the window
    tile_area = args.tile * args.tile
    for layer in LAYERS:
        peak = max(max(row) for row in area[layer]) / tile_area
        mean = sum(map(sum, area[layer])) / (tile_area * rows * columns)
        print(f"density: {layer} mean {100 * mean:.1f} %, densest tile {100 * peak:.1f} %")

    # draw the panels, three a row, with the outlines
    margin = 24
    panel_width, panel_height = columns * args.scale, rows * args.scale
    width = 3 * panel_width + 4 * margin
    height = 2 * panel_height + 3 * margin + 40
    pixels = [[(235, 235, 235)] * width for _ in range(height)]
    labels = []
    for index, layer in enumerate(LAYERS):
        left = margin + (index % 3) * (panel_width + margin)
        top = margin + (index // 3) * (panel_height + margin)
        labels.append((left, top - 6, layer))
        for row in range(rows):
            for column in range(columns):
                rgb = colour(area[layer][row][column] / tile_area / args.full)
                for dy in range(args.scale):
                    line = pixels[top + (rows - 1 - row) * args.scale + dy]
                    for dx in range(args.scale):
                        line[left + column * args.scale + dx] = rgb

        def box(bx1, by1, bx2, by2, rgb):
            px1 = left + round((max(bx1, x1) - x1) / args.tile * args.scale)
            px2 = left + round((min(bx2, x2) - x1) / args.tile * args.scale) - 1
            py1 = top + panel_height - round((min(by2, y2) - y1) / args.tile * args.scale)
            py2 = top + panel_height - round((max(by1, y1) - y1) / args.tile * args.scale) - 1
            if px1 >= px2 or py1 >= py2:
                return
            for px in range(px1, px2 + 1):
                for py in (py1, py1 + 1, py2 - 1, py2):
                    pixels[py][px] = rgb
            for py in range(py1, py2 + 1):
                for px in (px1, px1 + 1, px2 - 1, px2):
                    pixels[py][px] = rgb

        for copy in copies:
            box(*copy, (0, 0, 0))
        box(*notch, (30, 80, 220))

    # scale bar under the panels
    bar_top = 2 * panel_height + 3 * margin
    for px in range(margin, margin + 3 * panel_width):
        rgb = colour((px - margin) / (3 * panel_width))
        for py in range(bar_top, bar_top + 12):
            pixels[py][px] = rgb

    # write the picture and label it
    portable = args.picture + ".ppm"
    os.makedirs(os.path.dirname(os.path.abspath(args.picture)), exist_ok=True)
    with open(portable, "wb") as out:
        out.write(f"P6 {width} {height} 255\n".encode())
        out.write(bytes(value for line in pixels for rgb in line for value in rgb))
    draw = []
    for px, py, text in labels:
        draw += ["-annotate", f"+{px}+{py}", text]
    draw += ["-annotate", f"+{margin}+{bar_top + 28}", "0 %",
             "-annotate", f"+{margin + 3 * panel_width - 40}+{bar_top + 28}", f"{100 * args.full:.0f} %",
             "-annotate", f"+{margin + panel_width}+{bar_top + 28}",
             f"signal wire density per {args.tile:g} um tile, partitions black, notch blue"]
    try:
        subprocess.run(["convert", portable, "-font", args.font, "-fill", "black", "-pointsize", "14", *draw,
                        f"PNG8:{args.picture}"], check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot write {args.picture}: {error}")
    os.remove(portable)
    print(f"density: wrote {args.picture}")


if __name__ == "__main__":
    sys.exit(main())
