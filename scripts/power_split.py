#!/usr/bin/env python3
"""Power split of one level"""
import argparse
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SEQUENTIAL = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
SRAM = re.compile(r"^fakeram")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# The tree builder names its buffers clkbuf_* and its dummy loads clkload*,
# at any depth of the hierarchy, and every clock gate is an ICG cell. A buffer
# that repair puts on a clock net keeps another name, so pass sign-off's clock
# list with --clock-list, where it exists, to count such buffers too.
CLOCK_NAME = re.compile(r"^(clkbuf|clkload)")

# Half a unit of the printed third decimal, in mW.
TOLERANCE_MW = 0.0005


def fail(text):
    sys.exit(f"power_split: FAIL {text}")


def base_name(instance):
    return re.split(r"[./]", instance)[-1]


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as table:
        text = table.read()
    if not text.endswith("\n"):
        fail(f"{path} does not end with a newline, so its last line may be cut")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path}: header is not {' '.join(COLUMNS)}")

    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} columns in '{line[:80]}'")
        instance, cell = fields[0], fields[1]
        if not instance or not cell:
            fail(f"{path}:{number}: empty instance or cell")
        if instance in seen:
            fail(f"{path}:{number}: {instance} listed twice")
        seen.add(instance)
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed number in '{line[:80]}'")
        values = (internal, switching, leakage, total)
        if not all(math.isfinite(value) and value >= 0.0 for value in values):
            fail(f"{path}:{number}: negative or non-finite power in '{line[:80]}'")
        rows.append((instance, cell) + values)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_clock_list(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    names = set()
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) == 3 and words[:2] == ["GROUP", "clock"]:
                names.add(words[2])
            elif len(words) == 1:
                names.add(words[0])
    if not names:
        fail(f"{path} names no clock instance")
    return names


def read_repair_list(path, rows):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as listing:
        names = [line.strip() for line in listing if line.strip()]
    if not names:
        fail(f"{path} names no instance")
    known = {row[0] for row in rows}
    unknown = [name for name in names if name not in known]
    if unknown:
        fail(f"{path}: {len(unknown)} instances not in the table, such as {unknown[0]}")
    return set(names)


def parse_additions(items):
    additions = {}
    for item in items:
        cell, _, value = item.partition("=")
        try:
            additions[cell] = float(value)
        except ValueError:
            fail(f"--add {item}: expected CELL=MW")
    return additions


def main():
    parser = argparse.ArgumentParser(description="Split a level's power from sign-off's instances.tsv.")
    parser.add_argument("table", help="power/instances.tsv of one level")
    parser.add_argument("--partition-cell", default="ifu_thread", help="cell of the hardened partition")
    parser.add_argument("--partition-instance", default=r"u_thread\d+",
                        help="instance names of the partitions, to gather their cells where the level is flat")
    parser.add_argument("--clock-list", help="clock instances, one name a line or sign-off's 'GROUP clock NAME' lines")
    parser.add_argument("--add", action="append", default=[], metavar="CELL=MW",
                        help="power to add for each instance of CELL that the table does not carry")
    parser.add_argument("--repair-list", help="instances added after placement, one a line, to report as repair buffers")
    args = parser.parse_args()

    rows = read_rows(args.table)
    print(f"power_split: read {len(rows)} instances from {args.table}")
    clock_list = read_clock_list(args.clock_list) if args.clock_list else set()
    if clock_list:
        print(f"power_split: {len(clock_list)} clock instances listed in {args.clock_list}")
    additions = parse_additions(args.add)
    repair = read_repair_list(args.repair_list, rows) if args.repair_list else set()
    if repair:
        print(f"power_split: {len(repair)} repair instances listed in {args.repair_list}")

    # find the partitions, as macro rows or as flat cells under their instances
    partitions = {row[0] for row in rows if row[1] == args.partition_cell}
    flat = re.compile(rf"^({args.partition_instance})[./]")
    flat_names = {flat.match(row[0]).group(1) for row in rows if flat.match(row[0])}
    if partitions and flat_names - partitions:
        fail(f"partitions both as {args.partition_cell} rows and as flat cells: {sorted(flat_names - partitions)}")
    partitions |= flat_names
    inside = re.compile(r"^(" + "|".join(re.escape(name) for name in sorted(partitions)) + r")[./]") \
        if partitions else None

    # sort every instance into one component
    order = ["clock network", "sequential", "SRAM macros", "hardened partitions", "combinational",
             "fill, decap and taps"]
    if repair:
        order.insert(order.index("combinational"), "repair buffers")
    totals = {name: 0.0 for name in order}
    counts = {name: 0 for name in order}
    leakage = 0.0
    sram_leakage = 0.0
    parts = 0.0
    srams = 0
    for instance, cell, internal, switching, leak, total in rows:
        if SRAM.match(cell):
            srams += 1
            sram_leakage += leak
        if cell == args.partition_cell or (inside and inside.match(instance)):
            component = "hardened partitions"
        elif SRAM.match(cell):
            component = "SRAM macros"
        elif GATE.match(cell) or CLOCK_NAME.match(base_name(instance)) or instance in clock_list:
            component = "clock network"
        elif instance in repair:
            component = "repair buffers"
        elif SEQUENTIAL.match(cell):
            component = "sequential"
        elif PHYSICAL.match(cell):
            component = "fill, decap and taps"
        else:
            component = "combinational"
        totals[component] += total
        counts[component] += 1
        leakage += leak
        parts += internal + switching + leak

    # check the split against the table's own total
    table_total = math.fsum(row[5] for row in rows) * 1e3
    split_total = math.fsum(totals.values()) * 1e3
    if abs(split_total - table_total) > TOLERANCE_MW:
        fail(f"components sum to {split_total:.6f} mW against {table_total:.6f} mW in total_w")
    if abs(parts * 1e3 - table_total) > TOLERANCE_MW:
        fail(f"internal, switching and leakage sum to {parts * 1e3:.6f} mW against {table_total:.6f} mW in total_w")

    # print the split
    print(f"{'component':<24}{'instances':>10}{'mW':>10}{'share':>8}")
    for name in order:
        share = 100.0 * totals[name] * 1e3 / table_total if table_total else 0.0
        print(f"{name:<24}{counts[name]:>10}{totals[name] * 1e3:>10.3f}{share:>7.1f}%")
    print(f"{'total':<24}{len(rows):>10}{table_total:>10.3f}")
    print(f"{'leakage':<24}{'':>10}{leakage * 1e3:>10.3f}")
    print(f"{'SRAM leakage':<24}{srams:>10}{sram_leakage * 1e3:>10.3f}")

    # report partitions that the table lists without power
    empty = sorted(row[0] for row in rows if row[1] == args.partition_cell and row[5] == 0.0)
    if empty:
        print(f"power_split: the table carries no power for {len(empty)} {args.partition_cell} "
              f"instances ({', '.join(empty)}); add it with --add {args.partition_cell}=MW")

    # add what the table does not carry
    if additions:
        added = 0.0
        for cell, power in sorted(additions.items()):
            count = sum(1 for row in rows if row[1] == cell)
            if count == 0:
                fail(f"--add {cell}: no instance of {cell}")
            print(f"{'added, ' + cell:<24}{count:>10}{count * power:>10.3f}")
            added += count * power
        print(f"{'total with additions':<24}{'':>10}{table_total + added:>10.3f}")
    print("power_split: PASS")


if __name__ == "__main__":
    main()
