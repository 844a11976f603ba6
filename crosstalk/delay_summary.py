#!/usr/bin/env python3
# Summary of the delay bound

import argparse
import csv
import os
import re
import sys

GROUPS = ("lb", "pk", "rd_cfg", "clock", "scan", "reset", "other")
KINDS = ("factor1", "reference", "bound1", "bound2")
# Own extraction and sign-off's must give the same worst slack with every
# coupling grounded, within 2 ps or 1 % of the slack, or the bound is not of
# sign-off's wires.
AGREEMENT_PS = 2.0
AGREEMENT_SHARE = 0.01
problems = []


def problem(text):
    problems.append(text)
    print(f"delay: error: {text}")


def read_result(path):
    if not os.path.isfile(path):
        problem(f"missing {path}")
        return None
    rows = {}
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        for row in reader:
            if None in row.values() or None in row:
                problem(f"{path}: unparsed row {row}")
                return None
            rows[row["group"]] = row
    expected = {"all", "skew", *GROUPS}
    if set(rows) != expected:
        problem(f"{path}: groups {sorted(rows)} are not {sorted(expected)}")
        return None
    return rows


def number(value):
    return None if value == "none" else float(value)


def show(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="summary of the delay bound")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--flat", required=True)
    args = parser.parse_args()

    results = {}
    pairs = []
    corners = {}
    for session in args.sessions.split():
        level, mode, corner = session.split("-")
        if (level, mode) not in pairs:
            pairs.append((level, mode))
        corners.setdefault((level, mode), []).append(corner)
        for kind in KINDS:
            results[(level, mode, corner, kind)] = read_result(os.path.join(args.folder, session, f"{kind}.tsv"))
    if not pairs:
        problem("no sessions")

    # print one line a level and mode
    lines = []
    for level, mode in pairs:
        parts = []
        passed = True
        for corner, check in (("slow", "setup"), ("fast", "hold")):
            if corner not in corners[(level, mode)]:
                continue
            rows = {kind: results.get((level, mode, corner, kind)) for kind in KINDS}
            if any(row is None for row in rows.values()):
                passed = False
                parts.append(f"{check} not read")
                continue
            # count the drivers without parasitics against sign-off's
            missing = {}
            for kind in ("factor1", "reference"):
                log = os.path.join(args.folder, f"{level}-{mode}-{corner}", f"{kind}.log")
                found = re.search(r"^delay: \d+ s: (\d+) drivers without parasitics", open(log).read(), re.M) \
                    if os.path.isfile(log) else None
                if not found:
                    problem(f"no count of drivers without parasitics in {log}")
                    missing[kind] = 0
                else:
                    missing[kind] = int(found.group(1))
            if missing["factor1"] > missing["reference"]:
                problem(f"{level} {mode} {check}: {missing['factor1']} drivers have no coupled parasitics against "
                        f"{missing['reference']} without sign-off's")
            worst = {kind: number(rows[kind]["all"]["wns_ps"]) for kind in KINDS}
            skew = {kind: number(rows[kind]["skew"]["wns_ps"]) for kind in KINDS}
            final = rows["bound2"]["all"]
            gap = worst["factor1"] - worst["reference"]
            if abs(gap) > max(AGREEMENT_PS, AGREEMENT_SHARE * abs(worst["reference"])):
                problem(f"{level} {mode} {check}: own parasitics give {show(worst['factor1'])} ps and sign-off's "
                        f"{show(worst['reference'])} ps with every coupling grounded, more than {AGREEMENT_PS} "
                        f"ps or {AGREEMENT_SHARE:.0%} apart")
            if worst["bound2"] is None or worst["bound2"] < 0:
                passed = False
            parts.append(f"{check} WNS {show(worst['bound2'])} ps, TNS {float(final['tns_ps']):.1f} ps, "
                         f"{final['failing']} failing (all switching {show(worst['bound1'])}, "
                         f"grounded {show(worst['factor1'])}, sign-off's {show(worst['reference'])}), "
                         f"{check} skew {show(skew['bound2'])} against {show(skew['factor1'])} ps")
            for group in GROUPS:
                row = rows["bound2"][group]
                lines.append(f"delay:   {level} {mode} {check} {group:7s} WNS {row['wns_ps']:>8s} ps, "
                             f"TNS {float(row['tns_ps']):9.1f} ps, {int(row['failing']):5d} failing")
        verdict = "PASS" if passed else "FAIL"
        print(f"delay: {level} {mode}: {'; '.join(parts)}: {verdict}")
        if not passed:
            problems.append(f"{level} {mode} bound")
    for line in lines:
        print(line)

    # read the flat sessions
    for session in args.flat.split():
        log = os.path.join(args.folder, f"{session}.log")
        _, mode, corner, kind = session.split("-")
        text = open(log).read() if os.path.isfile(log) else ""
        match = re.search(r"^flat: \w+ \w+ (\w+): WNS (\S+) ps, TNS (\S+) ps, (\d+) failing endpoints", text, re.M)
        ports = re.search(r"^flat: \w+ \w+ \w+: ports WNS (\S+) ps, TNS (\S+) ps, (\d+) failing endpoints", text, re.M)
        if not match or not ports:
            problem(f"no result line in {log}")
            continue
        check, wns, tns, failing = match.groups()
        port_wns, port_tns, port_failing = ports.groups()
        worst = min(float(wns), float(port_wns))
        verdict = "PASS" if worst >= 0 else "FAIL"
        print(f"delay: flat {mode} {check} {kind}: registers WNS {wns} ps, TNS {tns} ps, {failing} failing, "
              f"ports WNS {port_wns} ps, TNS {port_tns} ps, {port_failing} failing: {verdict}")
        if kind == "bound" and worst < 0:
            problems.append(f"flat {mode} {check} bound")
        if kind == "factor1" and worst < 0:
            problem(f"flat {mode} {check} fails with every coupling grounded")

    if problems:
        print(f"delay: FAIL {len(problems)} problems: {'; '.join(problems[:6])}")
        sys.exit(1)
    print("delay: PASS")


if __name__ == "__main__":
    main()
