#!/usr/bin/env python3
# Partition input budgets against the top's arrivals

import argparse
import csv
import fnmatch
import sys
import tomllib
from pathlib import Path


class Failure(Exception):
    pass


def say(text):
    print(f"budgets: {text}", flush=True)


def read_table(path, columns):
    if not path.is_file():
        raise Failure(f"missing {path}")
    with path.open(newline="") as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != columns:
            raise Failure(f"{path} has columns {reader.fieldnames}, expected {columns}")
        rows = list(reader)
    if not rows:
        raise Failure(f"{path} has no rows")
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise Failure(f"unparsed line {number} in {path}")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unparsed value {text!r} in {where}") from None


def held_value(text):
    # "held:0" or "held:1" for a constant pin, None for a timed one
    if not text.startswith("held"):
        return None
    value = text.partition(":")[2]
    if value not in ("0", "1"):
        raise Failure(f"a pin without an arrival is not held at a constant ({text})")
    return value


# read the input budgets of each mode from the sign-off configuration
# Each named [[timing.port]] entry with input_ns is a group, and the first
# group that names a pin in a mode binds it there. The catch-all "*" is no
# group, so a pin that only it names can't be placed.
def read_groups(path):
    try:
        config = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}") from None
    entries = config.get("timing", {}).get("port", [])
    groups = []
    for entry in entries:
        if "input_ns" not in entry:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if names == ["*"]:
            continue
        budget = entry["input_ns"]
        if not isinstance(budget, list) or len(budget) != 2:
            raise Failure(f"{path}: input_ns of {names} is not [min, max]")
        groups.append({"names": names, "modes": entry.get("modes"), "budget": 1000.0 * float(budget[0])})
    if not groups:
        raise Failure(f"{path} has no named input budgets")
    return groups


def group_of(groups, pin, mode):
    for group in groups:
        if group["modes"] is not None and mode not in group["modes"]:
            continue
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in group["names"]):
            return group
    return None


def label(group):
    return ", ".join(group["names"])


def check_mode(mode, tables, groups, margin_report):
    failures = []
    reference = read_table(tables / f"reference_{mode}.tsv", ["reference", "clock", "latency"])[0]
    latency = number(reference["latency"], f"reference_{mode}.tsv")
    say(f"{mode}: partition reference {reference['reference']}, {latency:.1f} ps after the clk pin")
    driven = {row["port"]: row for row in read_table(tables / f"partition_{mode}_driven.tsv",
                                                     ["port", "input_delay", "to_first_load"])}
    bare = {row["port"]: row for row in read_table(tables / f"partition_{mode}_bare.tsv",
                                                   ["port", "input_delay", "to_first_load"])}
    if driven.keys() != bare.keys():
        raise Failure(f"{mode}: the sessions with and without port drivers read different inputs")
    top = read_table(tables / f"top_{mode}.tsv", ["instance", "pin", "arrival", "clock", "after_clock", "startpoint"])

    # place every partition input in a group, and hold its constraint to the group's budget
    ports = {}
    for port, row in sorted(driven.items()):
        group = group_of(groups, port, mode)
        if group is None:
            failures.append(f"{mode}: {port} is in no input group of the sign-off configuration")
            continue
        held = held_value(row["input_delay"])
        if held is None:
            applied = number(row["input_delay"], f"partition_{mode}_driven.tsv")
            if abs(applied - group["budget"]) > 0.01:
                failures.append(f"{mode}: {port} has a minimum input delay of {applied:.1f} ps in the constraints, "
                                f"not its group's {group['budget']:.1f} ps")
            drive = number(row["to_first_load"], "drive") - number(bare[port]["to_first_load"], "drive")
        else:
            drive = 0.0
        ports[port] = {"group": group, "held": held, "drive": drive}

    # compare each instance's arrival, in the partition's frame, with its budget
    seen = set()
    results = {}
    for row in top:
        pin = row["pin"]
        name = f"{row['instance']}/{pin}"
        if pin not in ports:
            if group_of(groups, pin, mode) is None:
                failures.append(f"{mode}: {name} is in no input group of the sign-off configuration")
            else:
                failures.append(f"{mode}: {name} is no input of the partition's database")
            continue
        seen.add((row["instance"], pin))
        port = ports[pin]
        top_held = held_value(row["arrival"])
        if port["held"] is not None or top_held is not None:
            if port["held"] is not None and top_held != port["held"]:
                failures.append(f"{mode}: {name} is held at {port['held']} in the partition, "
                                f"but the top {'holds it at ' + top_held if top_held else 'drives it'}")
            results.setdefault(label(port["group"]), []).append((name, None, port["group"], row["startpoint"]))
            continue
        after = number(row["after_clock"], f"top_{mode}.tsv")
        equivalent = after - latency - port["drive"]
        results.setdefault(label(port["group"]), []).append((name, equivalent, port["group"], row["startpoint"]))
        if equivalent < port["group"]["budget"]:
            failures.append(f"{mode}: {name} arrives {equivalent:.1f} ps after the partition's reference, "
                            f"below its budget of {port['group']['budget']:.1f} ps (from {row['startpoint']})")
    instances = sorted({row["instance"] for row in top})
    for instance in instances:
        for port in ports:
            if (instance, port) not in seen:
                failures.append(f"{mode}: no arrival read at {instance}/{port}")

    # report the earliest arrival of each group
    say(f"{mode}: {len(top)} pins of {len(instances)} partitions, {len(ports)} inputs each")
    say(f"  {'group':<58} {'pins':>5} {'earliest':>9} {'budget':>7} {'margin':>7}  at")
    for name, members in results.items():
        timed = [member for member in members if member[1] is not None]
        budget = members[0][2]["budget"]
        if not timed:
            say(f"  {name:<58} {len(members):>5} {'held':>9} {budget:>7.1f} {'':>7}  constant in both levels")
            continue
        pin, earliest, _, start = min(timed, key=lambda member: member[1])
        held = len(members) - len(timed)
        where = f"{pin} from {start}" + (f", {held} held" if held else "")
        say(f"  {name:<58} {len(members):>5} {earliest:>9.1f} {budget:>7.1f} {earliest - budget:>7.1f}  {where}")
        margin_report.append((mode, name, earliest, budget))
    return failures


parser = argparse.ArgumentParser()
parser.add_argument("--toml", required=True, type=Path)
parser.add_argument("--tables", required=True, type=Path)
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
arguments = parser.parse_args()

try:
    groups = read_groups(arguments.toml)
    say(f"{len(groups)} input groups in {arguments.toml}")
    failures = []
    margins = []
    for mode in arguments.modes:
        failures += check_mode(mode, arguments.tables, groups, margins)
except Failure as error:
    say(f"FAIL {error}")
    sys.exit(1)

for failure in failures[:40]:
    say(f"FAIL {failure}")
if len(failures) > 40:
    say(f"FAIL and {len(failures) - 40} more")
if failures:
    say(f"FAIL {len(failures)} findings")
    sys.exit(1)
worst = min(margins, key=lambda entry: entry[2] - entry[3])
say(f"PASS every partition input arrives at or after its budget in {' and '.join(arguments.modes)}, "
    f"least margin {worst[2] - worst[3]:.1f} ps ({worst[1]}, {worst[0]})")
