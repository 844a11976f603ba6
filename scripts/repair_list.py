#!/usr/bin/env python3
"""Cells added after placement"""
import argparse
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK = re.compile(r"^(clkbuf|clkload)")
KEPT = re.compile(r"^(ICG|fakeram|ifu_thread$)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")


def fail(text):
    sys.exit(f"repair-list: FAIL {text}")


def read_placed(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as layout:
        section = re.search(r"^COMPONENTS .*?^END COMPONENTS", layout.read(), re.M | re.S)
    names = set(name.replace("\\", "") for name in re.findall(r"^\s*-\s+(\S+)\s+\S+", section.group(0), re.M)) \
        if section else set()
    if not names:
        fail(f"no components in {path}")
    return names


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        fail(f"no instances in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="List the cells that repair added after placement.")
    parser.add_argument("--placed", required=True, help="placed DEF of the level")
    parser.add_argument("--netlist", required=True, help="final netlist of the level")
    parser.add_argument("--out", required=True, help="list to write, one instance a line")
    parser.add_argument("--hold-only", action="store_true", help="list hold repair's cells (hold1, hold2 and so on) alone")
    args = parser.parse_args()

    placed = read_placed(args.placed)
    cells = read_netlist(args.netlist)
    print(f"repair-list: {len(placed)} placed instances, {len(cells)} in the final netlist")

    # keep the new cells that are neither fill nor clock tree
    added = sorted(name for name, cell in cells.items()
                   if name not in placed and not PHYSICAL.match(cell) and not CLOCK.match(name) and not KEPT.match(cell))
    if args.hold_only:
        added = [name for name in added if re.fullmatch(r"hold\d+", name)]
    if not added:
        fail("no added cells found")
    with open(args.out, "w") as listing:
        listing.write("".join(f"{name}\n" for name in added))
    hold = sum(1 for name in added if re.fullmatch(r"hold\d+", name))
    print(f"repair-list: {len(added)} added cells, {hold} of them hold cells, written to {args.out}")


if __name__ == "__main__":
    main()
