#!/usr/bin/env python3
"""Earliest arrivals at the partitions' inputs"""
import argparse
import csv
import os
import re
import sys

COLUMNS = ["instance", "pin", "arrival", "clock", "relative", "slack", "startpoint"]


def fail(text):
    sys.exit(f"ports: FAIL {text}")


def read_pins(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: header is not {' '.join(COLUMNS)}")
        rows = list(reader)
    for number, row in enumerate(rows, start=2):
        if None in row or None in row.values():
            fail(f"{path}:{number}: wrong number of columns")
        try:
            row.update({key: float(row[key]) for key in ("arrival", "clock", "relative", "slack")})
        except ValueError:
            fail(f"{path}:{number}: unparsed number")
    if not rows:
        fail(f"{path} holds no partition input")
    return rows


# The view's clock tree path from clk to the partition's registers, at the
# given input slew, taken midway between its early and late tables.
def view_latency(path, slew):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as view:
        text = view.read()
    tables = {}
    for kind in ("min", "max"):
        match = re.search(rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(template_\d+\) \{{\s*values\(\"([^\"]+)\"\)", text)
        if not match:
            fail(f"{path}: no {kind}_clock_tree_path table")
        tables[kind] = [float(value) for value in match.group(1).split(",")]
    template = re.search(r"timing_type : min_clock_tree_path;\s*cell_rise\((template_\d+)\)", text).group(1)
    index = re.search(rf"lu_table_template\({template}\) \{{[^}}]*index_1\(\"([^\"]+)\"\)", text)
    if not index:
        fail(f"{path}: no index for {template}")
    slews = [float(value) for value in index.group(1).split(",")]

    def at(values):
        for low in range(len(slews) - 1):
            if slews[low] <= slew <= slews[low + 1]:
                weight = (slew - slews[low]) / (slews[low + 1] - slews[low])
                return values[low] + weight * (values[low + 1] - values[low])
        fail(f"slew {slew} ps lies outside the view's table")
    return (at(tables["min"]) + at(tables["max"])) / 2


# Follow each hold cell back through hold cells and input buffers to the
# port that it delays, as the added-cell count sorts them.
def port_hold_cells(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as netlist:
        text = netlist.read()
    ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M))
    if not ports:
        fail(f"no input ports in {path}")
    drivers = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\?\S+)\s+\(((?:[^;])*?)\);", text, re.M | re.S):
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins))
        if set(connections) == {"A", "Y"}:
            drivers[connections["Y"].strip()] = (name.lstrip("\\"), connections["A"].strip())
    counts = {}
    for name, source in [item for item in drivers.values() if re.fullmatch(r"hold\d+", item[0])]:
        net = source
        through_input = False
        for _ in range(64):
            if group_of(net) in ports:
                break
            if net not in drivers:
                net = None
                break
            driver, upstream = drivers[net]
            if re.fullmatch(r"input\d+", driver):
                through_input = True
            elif not re.fullmatch(r"hold\d+", driver) and not through_input:
                net = None
                break
            net = upstream
        if net is not None and group_of(net) in ports:
            counts[group_of(net)] = counts.get(group_of(net), 0) + 1
    if not counts:
        fail(f"no hold cell after an input port in {path}")
    return counts


def group_of(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description="Group the top's earliest arrivals at the partition inputs.")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=TSV",
                        help="top_pins.tsv of the top in one mode")
    parser.add_argument("--view", required=True, help="the partition's fast Liberty view")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="clock slew at the partitions' clk pins, ps")
    parser.add_argument("--netlist", help="the partition's final netlist, to count its hold cells after each port group")
    parser.add_argument("--budget", type=float, default=0.0, help="the partition's minimum input delay, ps")
    args = parser.parse_args()

    latency = view_latency(args.view, args.clock_slew)
    print(f"ports: partition clock latency {latency:.1f} ps from {args.view} at {args.clock_slew:.0f} ps slew")
    print("ports: an equivalent input delay is the arrival less the clk pin's arrival less that latency")
    hold_cells = port_hold_cells(args.netlist) if args.netlist else {}
    if hold_cells:
        print(f"ports: {sum(hold_cells.values())} partition hold cells after input ports, read from {args.netlist}")
    for item in args.mode:
        mode, _, path = item.partition("=")
        if not path:
            fail(f"--mode {item}: expected NAME=TSV")
        rows = read_pins(path)
        print(f"ports: {mode}: {len(rows)} partition inputs read from {path}")
        groups = {}
        for row in rows:
            groups.setdefault(group_of(row["pin"]), []).append(row)
        print(f"ports: {'mode':<6}{'group':<20}{'pins':>6}{'cells':>6}{'min arrival':>13}{'equivalent':>12}"
              f"{'headroom':>10}{'top slack':>11}  earliest from")
        overall = None
        for group in sorted(groups, key=lambda name: min(row["relative"] for row in groups[name])):
            members = groups[group]
            first = min(members, key=lambda row: row["relative"])
            equivalent = first["relative"] - latency
            overall = equivalent if overall is None else min(overall, equivalent)
            print(f"ports: {mode:<6}{group:<20}{len(members):>6}{hold_cells.get(group, 0):>6}"
                  f"{first['relative']:>13.1f}{equivalent:>12.1f}"
                  f"{equivalent - args.budget:>10.1f}{min(row['slack'] for row in members):>11.1f}  "
                  f"{first['startpoint']} to {first['instance']}")
        print(f"ports: {mode}: least equivalent input delay {overall:.1f} ps against a budget of {args.budget:.0f} ps")
    print("ports: done")


if __name__ == "__main__":
    main()
