#!/usr/bin/env python3
"""Drop map picture"""
import argparse
import csv
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Draw a static drop map from a per-pin voltage table.")
    parser.add_argument("voltage_csv", help="table with X location, Y location and Voltage columns")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, so the drop is the voltage itself")
    parser.add_argument("--scale", type=float, default=2.0, help="drop in percent at full colour")
    parser.add_argument("--step", type=float, default=1.0, help="map cell size in um")
    args = parser.parse_args()

    # read the pins
    points = []
    with open(args.voltage_csv) as table:
        for row in csv.DictReader(table):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"drop_map: FAIL unparsed row {row}")
            drop = volts if args.ground else args.supply - volts
            points.append((x, y, 100.0 * drop / args.supply))
    if not points:
        sys.exit("drop_map: FAIL no rows")
    width = int(max(p[0] for p in points) / args.step) + 2
    height = int(max(p[1] for p in points) / args.step) + 2

    # keep the worst drop in each cell
    cells = {}
    for x, y, drop in points:
        key = (int(x / args.step), int(y / args.step))
        cells[key] = max(drop, cells.get(key, -1.0))
    worst = max(p[2] for p in points)
    print(f"drop_map: {len(points)} pins, worst {worst:.3f} %, scale 0 to {args.scale} %")

    # colour from blue through green and yellow to red
    def colour(drop):
        share = min(max(drop / args.scale, 0.0), 1.0)
        stops = [(0.0, (0, 0, 160)), (0.4, (0, 180, 0)), (0.7, (230, 220, 0)), (0.9, (255, 120, 0)), (1.0, (220, 0, 0))]
        for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
            if share <= high:
                t = (share - low) / (high - low)
                return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
        return stops[-1][1]

    # write the picture, y upwards
    pixels = bytearray()
    for row in range(height - 1, -1, -1):
        for column in range(width):
            drop = cells.get((column, row))
            pixels += bytes((255, 255, 255) if drop is None else colour(drop))
    portable = args.picture + ".ppm"
    with open(portable, "wb") as out:
        out.write(b"P6\n%d %d\n255\n" % (width, height))
        out.write(pixels)
    subprocess.run(["convert", portable, "-scale", "300%", args.picture], check=True)
    subprocess.run(["rm", "-f", portable], check=True)
    print(f"drop_map: wrote {args.picture}, {width} x {height} cells of {args.step} um")


if __name__ == "__main__":
    main()
