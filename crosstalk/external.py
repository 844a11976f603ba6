#!/usr/bin/env python3
# Coupling to wires outside each level's extraction

import argparse
import bisect
import collections
import re
import sys

LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"}


def fail(text):
    print(f"external: FAIL {text}")
    sys.exit(1)


def read_rules(path):
    tables = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    index = 0
    while index < len(lines):
        match = re.match(r"^Metal (\d+) (.+)$", lines[index])
        if match and index + 1 < len(lines) and lines[index + 1].startswith("DIST count"):
            rows = []
            index += 2
            while not lines[index].startswith("END DIST"):
                rows.append([float(value) for value in lines[index].split()])
                index += 1
            tables[(int(match.group(1)), match.group(2).strip())] = rows
        index += 1
    return tables


def table_value(tables, key, column, spacing=None):
    rows = tables.get(key)
    if not rows:
        fail(f"no table Metal {key[0]} {key[1]} in the extraction rules")
    if spacing is None:
        return rows[-1][column] * 1000.0
    # take the nearest tabulated spacing at or below the real one, to stay on the high side
    fit = [row for row in rows if row[0] <= spacing + 1e-9]
    return (fit[-1] if fit else rows[0])[column] * 1000.0


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if "END DESIGN" not in text:
        fail(f"{path} is cut short, no END DESIGN")
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text).group(1).replace("(", " ").replace(")", " ").split()]
    tracks = collections.defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text):
        tracks[(layer, axis)].append((int(start), int(count), int(step)))
    components = dict((name, (master, int(x), int(y), orient)) for name, master, x, y, orient in
                      re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    wires = []
    for block in section.group(1).split(";"):
        name = re.match(r"\s*- (\S+)", block)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        for part in re.split(r"\+ ROUTED|NEW", block)[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            if layer not in LAYERS:
                fail(f"unknown layer {layer} on net {net} in {path}")
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", part)
            x = y = None
            previous = None
            for px, py in points:
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if previous and previous != (x, y):
                    wires.append((net, layer, previous[0], previous[1], x, y))
                previous = (x, y)
    return dbu, die, tracks, components, wires


def reserved(tracks, layer, axis, period):
    grids = tracks.get((layer, axis))
    if not grids:
        fail(f"no {axis} tracks on {layer}")
    start, count, step = grids[0]
    return [start + step * index for index in range(0, count, period)], step


def transform(orient, x, y, origin, size):
    ox, oy = origin
    width, height = size
    if orient == "N":
        return ox + x, oy + y
    if orient == "FN":
        return ox + width - x, oy + y
    if orient == "S":
        return ox + width - x, oy + height - y
    if orient == "FS":
        return ox + x, oy + height - y
    fail(f"orientation {orient} is not handled")


def near(values, low, high):
    return values[bisect.bisect_left(values, low):bisect.bisect_right(values, high)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--thread-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--thread-lef", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--thread-out", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--copies", default="u_thread0 u_thread1 u_thread2 u_thread3")
    args = parser.parse_args()

    # read the rule tables
    tables = read_rules(args.rules)
    m7_side = table_value(tables, (7, "OVER 0"), 1, 0.032)
    m6_side = table_value(tables, (6, "OVER 0"), 1, 0.032)
    m6_under_m7 = table_value(tables, (6, "UNDER 7"), 2)
    m5_under_m7 = table_value(tables, (5, "UNDER 7"), 2)
    print(f"external: rules M7 side {m7_side:.4f} fF/um, M6 side {m6_side:.4f} fF/um, "
          f"M6 under M7 {m6_under_m7:.4f} fF/um, M5 under M7 {m5_under_m7:.4f} fF/um")

    # read both levels
    print(f"external: reading {args.thread_def}")
    dbu, thread_die, thread_tracks, _, thread_wires = read_def(args.thread_def)
    print(f"external: reading {args.top_def}")
    top_dbu, top_die, top_tracks, components, top_wires = read_def(args.top_def)
    try:
        lef = open(args.thread_lef).read()
    except OSError as error:
        fail(f"cannot read {args.thread_lef}: {error}")
    size_match = re.search(r"MACRO ifu_thread.*?SIZE ([\d.]+) BY ([\d.]+)", lef, re.S)
    if not size_match:
        fail(f"no ifu_thread size in {args.thread_lef}")
    size = (round(float(size_match.group(1)) * dbu), round(float(size_match.group(2)) * dbu))
    copies = {}
    for name in args.copies.split():
        if name not in components or components[name][0] != "ifu_thread":
            fail(f"partition copy {name} not found in {args.top_def}")
        copies[name] = (components[name][1:3], components[name][3])

    # reserved tracks
    m7_tracks, m7_pitch = reserved(top_tracks, "M7", "X", 4)
    m6_tracks, m6_pitch = reserved(thread_tracks, "M6", "Y", 5)
    if not m7_tracks or not m6_tracks:
        fail("no reserved tracks found")
    print(f"external: {len(m7_tracks)} reserved M7 tracks in the top, {len(m6_tracks)} reserved M6 tracks in the partition")
    unit = float(dbu)
    rows = collections.defaultdict(lambda: [0.0, 0.0])

    def add(level, copy, victim, source, aggressor, length, cap):
        entry = rows[(level, copy, victim, source, aggressor)]
        entry[0] += length
        entry[1] += cap

    # chip routes beside top M7 wires
    top_m7 = [(net, x1, min(y1, y2), max(y1, y2)) for net, layer, x1, y1, x2, y2 in top_wires if layer == "M7" and x1 == x2]
    for net, x, low, high in top_m7:
        for track in near(m7_tracks, x - m7_pitch, x + m7_pitch):
            if track != x:
                length = (high - low) / unit
                add("ifu_top", "-", net, "chip_m7", "chip", length, length * m7_side)

    # chip routes beside partition M6 wires, for each copy
    thread_m6 = [(net, y1, min(x1, x2), max(x1, x2)) for net, layer, x1, y1, x2, y2 in thread_wires if layer == "M6" and y1 == y2]
    thread_m5 = [(net, x1, min(y1, y2), max(y1, y2)) for net, layer, x1, y1, x2, y2 in thread_wires if layer == "M5" and x1 == x2]
    for net, y, low, high in thread_m6:
        for track in near(m6_tracks, y - m6_pitch, y + m6_pitch):
            if track != y:
                length = (high - low) / unit
                for copy in copies:
                    add("ifu_thread", copy, net, "chip_m6", "chip", length, length * m6_side)

    # top M7 wires over each copy
    crossing = 0.032 + 2 * 0.032
    for copy, ((ox, oy), orient) in sorted(copies.items()):
        corners = [transform(orient, x, y, (ox, oy), size) for x, y in ((0, 0), size)]
        x_low, x_high = sorted(c[0] for c in corners)
        y_low, y_high = sorted(c[1] for c in corners)
        rows_by_y = collections.defaultdict(list)
        for net, y, low, high in thread_m6:
            a = transform(orient, low, y, (ox, oy), size)
            b = transform(orient, high, y, (ox, oy), size)
            rows_by_y[a[1]].append((net, min(a[0], b[0]), max(a[0], b[0])))
        m6_rows = sorted(rows_by_y)
        columns = collections.defaultdict(list)
        for net, x, low, high in thread_m5:
            a = transform(orient, x, low, (ox, oy), size)
            b = transform(orient, x, high, (ox, oy), size)
            columns[a[0]].append((net, min(a[1], b[1]), max(a[1], b[1])))
        m5_columns = sorted(columns)
        reserved_rows = sorted(transform(orient, 0, y, (ox, oy), size)[1] for y in m6_tracks)
        for net, x, low, high in top_m7:
            if x < x_low or x > x_high or high < y_low or low > y_high:
                continue
            low, high = max(low, y_low), min(high, y_high)
            # reserved M6 tracks crossed
            crossed = near(reserved_rows, low, high)
            if crossed:
                add("ifu_top", "-", net, "chip_m6", "chip", len(crossed) * crossing, len(crossed) * crossing * m6_under_m7)
            # partition M6 wires crossed
            for row in near(m6_rows, low, high):
                for victim, x1, x2 in rows_by_y[row]:
                    if x1 <= x <= x2:
                        cap = crossing * m6_under_m7
                        add("ifu_thread", copy, victim, "top_over", net, crossing, cap)
                        add("ifu_top", "-", net, "partition_under", f"{copy}/{victim}", crossing, cap)
            # partition M5 wires below along the same line
            for column in near(m5_columns, x - 40, x + 40):
                for victim, y1, y2 in columns[column]:
                    overlap = (min(high, y2) - max(low, y1)) / unit
                    if overlap > 0:
                        cap = overlap * m5_under_m7
                        add("ifu_thread", copy, victim, "top_over", net, overlap, cap)
                        add("ifu_top", "-", net, "partition_under", f"{copy}/{victim}", overlap, cap)

    # write both files and the summaries
    for level, path in (("ifu_thread", args.thread_out), ("ifu_top", args.top_out)):
        selected = sorted((key, value) for key, value in rows.items() if key[0] == level)
        with open(path, "w") as out:
            out.write("level,copy,victim,source,aggressor,length_um,cap_fF\n")
            for key, (length, cap) in selected:
                out.write(",".join(key) + f",{length:.3f},{cap:.4f}\n")
        for source in ("chip_m7", "chip_m6", "top_over", "partition_under"):
            entries = [(cap, key) for key, (length, cap) in selected if key[3] == source]
            if not entries:
                continue
            largest = max(entries)
            nets = len({key[2] for _, key in entries})
            print(f"external: {level} {source}: {nets} nets, {sum(c for c, _ in entries):.1f} fF in all, "
                  f"largest {largest[0]:.3f} fF on {largest[1][1]} {largest[1][2]} from {largest[1][4]}")
        print(f"external: wrote {path}, {len(selected)} entries")


if __name__ == "__main__":
    main()
