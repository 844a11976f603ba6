#!/usr/bin/env python3
# Switch-factor bounds of coupled parasitics

import argparse
import collections
import csv
import re
import statistics
import sys

# Miller factors of a coupling capacitance
# An aggressor that switches against the victim with an equal edge doubles
# the charge moved through the coupling, and one that switches with it
# removes it. A step edge can move up to three times the charge, or pull one
# back, while the victim is still in its swing. Between the two the factors
# follow the ratio of the edges.
def factors(victim_slew, aggressor_slew):
    if victim_slew is None or aggressor_slew is None:
        return 3.0, -1.0, True
    if aggressor_slew >= victim_slew:
        return 2.0, 0.0, False
    speed = 1.0 - aggressor_slew / victim_slew
    return 2.0 + speed, -speed, True


def fail(text):
    print(f"spef-bound: FAIL {text}")
    sys.exit(1)


def say(text):
    print(f"spef-bound: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.names = {}
        self.nets = collections.OrderedDict()
        self.cap_scale = None
        self.read()

    def name(self, token):
        if token.startswith("*"):
            head, colon, tail = token.partition(":")
            if head not in self.names:
                fail(f"{self.path}: name {head} is not in the name map")
            return self.names[head] + colon + tail
        return token

    def read(self):
        try:
            stream = open(self.path)
        except OSError as error:
            fail(f"cannot read {self.path}: {error}")
        lines = stream.read().splitlines()
        stream.close()
        if not lines or not any(line.strip() == "*END" for line in lines[-50:]):
            fail(f"{self.path} is empty or truncated (no *END at its end)")
        index = 0
        section = "header"
        net = None
        while index < len(lines):
            line = lines[index]
            index += 1
            text = line.strip()
            if section == "header":
                if text.startswith("*D_NET"):
                    section = "net"
                else:
                    self.header.append(line)
                    match = re.match(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text)
                    if match:
                        unit = {"FF": 1.0, "PF": 1000.0}.get(match.group(2).upper())
                        if unit is None:
                            fail(f"{self.path}: unknown capacitance unit {match.group(2)}")
                        self.cap_scale = float(match.group(1)) * unit
                    if text == "*NAME_MAP":
                        section = "map"
                    continue
            if section == "map":
                if text.startswith("*D_NET") or text.startswith("*PORTS"):
                    section = "header" if text.startswith("*PORTS") else "net"
                    if section == "header":
                        self.header.append(line)
                        continue
                elif text == "":
                    continue
                else:
                    match = re.match(r"^(\*\d+)\s+(\S+)$", text)
                    if not match:
                        fail(f"{self.path} line {index}: unparsed name map line: {text}")
                    self.names[match.group(1)] = match.group(2)
                    self.header.append(line)
                    continue
            if text.startswith("*D_NET"):
                fields = text.split()
                if len(fields) != 3:
                    fail(f"{self.path} line {index}: unparsed *D_NET line: {text}")
                net = {"name": self.name(fields[1]), "token": fields[1], "conn": [], "ground": collections.OrderedDict(),
                       "coupling": [], "res": [], "section": None}
                key = plain(net["name"])
                if key in self.nets:
                    fail(f"{self.path} line {index}: net {net['name']} appears twice")
                self.nets[key] = net
                continue
            if net is None:
                if text:
                    fail(f"{self.path} line {index}: unparsed line outside a net: {text}")
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                net["section"] = text
                continue
            if text == "*END":
                net = None
                continue
            if text == "":
                continue
            fields = text.split()
            if net["section"] == "*CONN":
                if fields[0] not in ("*I", "*P") or len(fields) < 3:
                    fail(f"{self.path} line {index}: unparsed connection line: {text}")
                net["conn"].append((fields[0], fields[1], " ".join(fields[2:])))
            elif net["section"] == "*CAP":
                try:
                    if len(fields) == 3:
                        net["ground"][fields[1]] = net["ground"].get(fields[1], 0.0) + float(fields[2])
                    elif len(fields) == 4:
                        net["coupling"].append((fields[1], fields[2], float(fields[3])))
                    else:
                        raise ValueError
                except ValueError:
                    fail(f"{self.path} line {index}: unparsed capacitance line: {text}")
            elif net["section"] == "*RES":
                if len(fields) != 4:
                    fail(f"{self.path} line {index}: unparsed resistance line: {text}")
                net["res"].append(fields[1:])
            else:
                fail(f"{self.path} line {index}: unparsed line in net {net['name']}: {text}")
        if net is not None:
            fail(f"{self.path} is truncated: net {net['name']} has no *END")
        if self.cap_scale is None:
            fail(f"{self.path}: no *C_UNIT line")
        if not self.nets:
            fail(f"{self.path}: no nets")

    # map every node to its net
    # A pin belongs to the net whose *CONN section lists it, and an internal
    # node is named after its net with a numeric suffix.
    def node_nets(self):
        owner = {}
        for key, net in self.nets.items():
            for kind, node, rest in net["conn"]:
                owner[node] = key
            owner[net["token"]] = key
        return owner

    # list every coupling once
    # The extractor writes each coupling in the sections of both of its
    # nets, so a node pair seen before is skipped. A file that writes each
    # coupling once is read the same way.
    def couplings(self):
        seen = set()
        for key, net in self.nets.items():
            for first, second, value in net["coupling"]:
                pair = (first, second) if first < second else (second, first)
                if pair in seen:
                    continue
                seen.add(pair)
                yield key, first, second, value

    def owner(self, owners, node):
        if node in owners:
            return owners[node]
        head, colon, tail = node.rpartition(":")
        if colon and tail.isdigit() and head in owners:
            return owners[head]
        return None


def read_table(path, expected):
    try:
        with open(path) as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != expected:
        fail(f"{path}: header {rows[0] if rows else None} is not {', '.join(expected)}")
    return rows[1:]


def read_slews(path):
    slews = {}
    for row in read_table(path, ["net", "slew_ps"]):
        if len(row) != 2:
            fail(f"{path}: unparsed row {row}")
        try:
            slews[plain(row[0])] = float(row[1])
        except ValueError:
            fail(f"{path}: unparsed slew in {row}")
    if not slews:
        fail(f"{path} has no slews")
    return slews


def read_windows(path):
    windows = {}
    expected = ["net", "clock", "period_ps", "state", "rise_min", "rise_max", "fall_min", "fall_max", "slew_ps"]
    for row in read_table(path, expected):
        if len(row) != len(expected) or row[3] not in ("timed", "constant", "untimed"):
            fail(f"{path}: unparsed row {row}")
        try:
            period = float(row[2])
            slew = float(row[8])
            spans = []
            for low, high in ((row[4], row[5]), (row[6], row[7])):
                if low or high:
                    spans.append((float(low or high) - slew, float(high or low) + slew))
        except ValueError:
            fail(f"{path}: unparsed number in {row}")
        state = row[3]
        if state == "timed" and len(spans) < 2:
            state = "untimed"
        windows[plain(row[0])] = (row[1], period, state, spans)
    if not windows:
        fail(f"{path} has no windows")
    return windows


def spans_meet(first, second, period):
    for low, high in first:
        for other_low, other_high in second:
            if (high - low) + (other_high - other_low) >= period:
                return True
            gap = (other_low - low) % period
            if gap <= high - low or gap >= period - (other_high - other_low):
                return True
    return False


# An aggressor is quiet for a victim when it is held constant in the mode, or
# when both are timed from the same single clock and their windows, taken
# modulo its period, never meet. A quiet aggressor's coupling counts as
# capacitance to ground.
def quiet(windows, victim, aggressor):
    if windows is None:
        return False
    aggressor_window = windows.get(aggressor)
    victim_window = windows.get(victim)
    if aggressor_window is None or victim_window is None:
        return False
    if aggressor_window[2] == "constant":
        return True
    if aggressor_window[2] != "timed" or victim_window[2] != "timed":
        return False
    if aggressor_window[0] != victim_window[0] or "," in victim_window[0] or victim_window[1] <= 0:
        return False
    return not spans_meet(victim_window[3], aggressor_window[3], victim_window[1])


# Each copy's outside coupling is summed apart, and a partition net takes the
# largest copy's sum, because one set of parasitics serves every copy.
def read_external(path, level):
    totals = collections.defaultdict(lambda: collections.defaultdict(float))
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        rows = csv.DictReader(stream)
        expected = ["level", "copy", "victim", "source", "aggressor", "length_um", "cap_fF"]
        if rows.fieldnames != expected:
            fail(f"{path}: header {rows.fieldnames} is not {','.join(expected)}")
        for row in rows:
            if row["level"] != level:
                fail(f"{path}: row of level {row['level']} in the {level} file")
            try:
                totals[plain(row["victim"])][row["copy"]] += float(row["cap_fF"])
            except ValueError:
                fail(f"{path}: unparsed capacitance in {row}")
    return {victim: max(copies.values()) for victim, copies in totals.items()}


# floor a net's capacitances at zero
# A negative node is set to zero and the net's other nodes are scaled down by
# what it took, so that the net keeps its total unless that is negative.
def scaled(nodes):
    positive = sum(value for value in nodes.values() if value > 0)
    target = max(sum(nodes.values()), 0.0)
    factor = target / positive if positive > 0 else 0.0
    if factor >= 1.0:
        return list(nodes.items())
    return [(node, max(value, 0.0) * factor) for node, value in nodes.items()]


def write_bound(spef, path, added, factor_name):
    with open(path, "w") as stream:
        stream.write("\n".join(spef.header) + "\n\n")
        for key, net in spef.nets.items():
            nodes = collections.OrderedDict(net["ground"])
            for node, value in added.get(key, {}).items():
                nodes[node] = nodes.get(node, 0.0) + value
            caps = scaled(nodes)
            total = sum(value for node, value in caps) * spef.cap_scale
            stream.write(f"*D_NET {net['token']} {total / spef.cap_scale:.6g}\n")
            if net["conn"]:
                stream.write("*CONN\n")
                for kind, node, rest in net["conn"]:
                    stream.write(f"{kind} {node} {rest}\n")
            if caps:
                stream.write("*CAP\n")
                for number, (node, value) in enumerate(caps, 1):
                    stream.write(f"{number} {node} {value:.6g}\n")
            if net["res"]:
                stream.write("*RES\n")
                for number, (first, second, value) in enumerate(net["res"], 1):
                    stream.write(f"{number} {first} {second} {value}\n")
            stream.write("*END\n\n")
    say(f"wrote the {factor_name} parasitics {path}")


def bound(args):
    spef = Spef(args.spef)
    slews = read_slews(args.slews)
    external = read_external(args.external, args.level)
    owners = spef.node_nets()
    windows = read_windows(args.windows) if args.windows else None
    dropped = 0
    dropped_cap = 0.0
    say(f"{args.level}: read {len(spef.nets)} nets from {args.spef}, {len(slews)} slews, "
        f"outside coupling on {len(external)} nets")

    # ground every coupling on both of its nets
    late = collections.defaultdict(lambda: collections.defaultdict(float))
    early = collections.defaultdict(lambda: collections.defaultdict(float))
    coupling = collections.defaultdict(float)
    ground = {key: sum(net["ground"].values()) for key, net in spef.nets.items()}
    aggressors = collections.defaultdict(lambda: collections.defaultdict(float))
    faster_nets = set()
    faster_cap = collections.defaultdict(float)
    faster_added = collections.defaultdict(float)
    unknown_slew = set()
    orphan = 0
    orphan_cap = 0.0
    for key, first, second, value in spef.couplings():
        net = spef.nets[key]
        first_net = spef.owner(owners, first)
        second_net = spef.owner(owners, second)
        if first_net is None or second_net is None:
            fail(f"{args.spef}: coupling {first} {second} of net {net['name']} has a node of no net")
        if first_net == second_net:
            orphan += 1
            orphan_cap += value
            late[first_net][first] += value
            late[first_net][second] += value
            early[first_net][first] += value
            early[first_net][second] += value
            continue
        for victim, node, aggressor in ((first_net, first, second_net), (second_net, second, first_net)):
            victim_slew = slews.get(victim)
            aggressor_slew = slews.get(aggressor)
            if aggressor_slew is None:
                unknown_slew.add(aggressor)
            coupling[victim] += value
            aggressors[victim][aggressor] += value
            if quiet(windows, victim, aggressor):
                late[victim][node] += value
                early[victim][node] += value
                dropped += 1
                dropped_cap += value
                continue
            late_factor, early_factor, faster = factors(victim_slew, aggressor_slew)
            if faster:
                faster_nets.add(victim)
                faster_cap[victim] += value
                faster_added[victim] += (late_factor - 2.0) * value
            late[victim][node] += late_factor * value
            early[victim][node] += early_factor * value
    matter = sum(1 for value in faster_added.values() if value * spef.cap_scale >= 0.1)
    say(f"{args.level}: {len(faster_nets)} victims have an aggressor with a faster edge, on {matter} of them "
        f"it adds 0.1 fF or more, {sum(faster_added.values()) * spef.cap_scale:.1f} fF in all, "
        f"{len(unknown_slew)} aggressors without a slew counted as faster, "
        f"{orphan} couplings within one net ({orphan_cap * spef.cap_scale:.1f} fF) grounded at 1")

    if windows is not None:
        say(f"{args.level}: {dropped} aggressor sides are quiet by case analysis or windows, "
            f"{dropped_cap * spef.cap_scale:.1f} fF counted as ground")

    # spread the outside coupling over each victim's nodes by ground capacitance
    # A chip route's edge is unknown, so every outside aggressor is counted as faster.
    missing = [victim for victim in external if victim not in spef.nets]
    if missing:
        fail(f"{args.level}: {len(missing)} outside victims are not in {args.spef}, such as {missing[0]}")
    outside = 0.0
    for victim, value in external.items():
        value /= spef.cap_scale
        nodes = spef.nets[victim]["ground"]
        total = sum(nodes.values())
        if total > 0:
            weights = {node: share / total for node, share in nodes.items()}
        elif spef.nets[victim]["conn"]:
            weights = {spef.nets[victim]["conn"][0][1]: 1.0}
        else:
            fail(f"{args.level}: outside victim {victim} has neither capacitance nor connections in {args.spef}")
        for node, weight in weights.items():
            late[victim][node] += 3.0 * value * weight
            early[victim][node] -= value * weight
        outside += value

    # count the nets whose early capacitance is floored
    floored = 0
    floored_cap = 0.0
    for key, net in spef.nets.items():
        total = sum(net["ground"].values()) + sum(early.get(key, {}).values())
        if total < 0:
            floored += 1
            floored_cap -= total
    say(f"{args.level}: {floored} nets have a negative early capacitance, floored at zero, "
        f"{floored_cap * spef.cap_scale:.1f} fF not taken off")

    write_bound(spef, args.late_out, late, "late")
    write_bound(spef, args.early_out, early, "early")

    # write each victim's coupling and largest aggressors
    with open(args.victims, "w") as stream:
        stream.write("net\tground_fF\tcoupling_fF\toutside_fF\tshare\tfaster_fF\tlate_fF\tearly_fF\taggressors\n")
        for key, net in spef.nets.items():
            scale = spef.cap_scale
            ground_cap = ground[key] * scale
            coupled = coupling.get(key, 0.0) * scale
            outside_cap = external.get(key, 0.0)
            total = ground_cap + coupled + outside_cap
            late_cap = max(ground[key] + sum(late.get(key, {}).values()), 0.0)
            early_cap = max(ground[key] + sum(early.get(key, {}).values()), 0.0)
            ranked = sorted(aggressors.get(key, {}).items(), key=lambda item: -item[1])[:3]
            names = " ".join(f"{name}:{value * scale:.3f}" for name, value in ranked)
            share = (coupled + outside_cap) / total if total > 0 else 0.0
            stream.write(f"{net['name']}\t{ground_cap:.4f}\t{coupled:.4f}\t{outside_cap:.4f}\t{share:.3f}\t"
                         f"{faster_cap.get(key, 0.0) * scale:.4f}\t{late_cap * scale:.4f}\t{early_cap * scale:.4f}\t"
                         f"{names}\n")
    total_coupling = sum(coupling.values()) * spef.cap_scale / 2
    say(f"{args.level}: PASS {len(spef.nets)} nets, ground {sum(ground.values()) * spef.cap_scale / 1000:.2f} pF, "
        f"coupling {total_coupling / 1000:.2f} pF, outside {outside * spef.cap_scale / 1000:.2f} pF, "
        f"victims {args.victims}")


# Each net's total counts its ground capacitance and every coupling on either side.
def net_totals(spef):
    owners = spef.node_nets()
    totals = {key: sum(net["ground"].values()) for key, net in spef.nets.items()}
    for key, first, second, value in spef.couplings():
        for node in (first, second):
            owner = spef.owner(owners, node)
            if owner is not None:
                totals[owner] += value
    return {key: value * spef.cap_scale for key, value in totals.items()}


def compare(args):
    own = net_totals(Spef(args.spef))
    reference = net_totals(Spef(args.reference))
    only_own = [key for key in own if key not in reference]
    only_reference = [key for key in reference if key not in own]
    if only_own or only_reference:
        fail(f"{args.level}: {len(only_own)} nets only in {args.spef} and {len(only_reference)} only in "
             f"{args.reference}, such as {(only_own + only_reference)[0]}")
    own_total = sum(own.values())
    reference_total = sum(reference.values())
    change = own_total / reference_total - 1
    large = [key for key in reference if reference[key] >= args.floor]
    errors = sorted((own[key] / reference[key] - 1, key) for key in large)
    if not errors:
        fail(f"{args.level}: no net of {args.floor} fF or more")
    magnitudes = sorted(abs(error) for error, key in errors)
    p95 = magnitudes[int(0.95 * (len(magnitudes) - 1))]
    median = statistics.median(error for error, key in errors)
    say(f"{args.level}: total {own_total / 1000:.2f} pF against {reference_total / 1000:.2f} pF ({change:+.1%}), "
        f"{len(large)} nets of {args.floor} fF or more: median {median:+.1%}, 95th percentile of the error "
        f"{p95:.1%}")
    for error, key in errors[:3] + errors[-3:]:
        say(f"{args.level}:   {key} {own[key]:.2f} fF against {reference[key]:.2f} fF ({error:+.1%})")
    if abs(change) > args.total_limit or p95 > args.net_limit:
        fail(f"{args.level}: capacitance differs from the reference by {change:+.1%} in total and {p95:.1%} at "
             f"the 95th percentile, limits {args.total_limit:.0%} and {args.net_limit:.0%}")
    say(f"{args.level}: PASS capacitance within {args.total_limit:.0%} in total and {args.net_limit:.0%} on 95 % of nets")


def main():
    parser = argparse.ArgumentParser(description="switch-factor bounds of coupled parasitics")
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("bound")
    making.add_argument("--level", required=True)
    making.add_argument("--spef", required=True)
    making.add_argument("--slews", required=True)
    making.add_argument("--external", required=True)
    making.add_argument("--windows")
    making.add_argument("--late-out", required=True)
    making.add_argument("--early-out", required=True)
    making.add_argument("--victims", required=True)
    checking = commands.add_parser("compare")
    checking.add_argument("--level", required=True)
    checking.add_argument("--spef", required=True)
    checking.add_argument("--reference", required=True)
    checking.add_argument("--floor", type=float, default=1.0)
    checking.add_argument("--total-limit", type=float, default=0.05)
    checking.add_argument("--net-limit", type=float, default=0.15)
    args = parser.parse_args()
    if args.command == "bound":
        bound(args)
    else:
        compare(args)


if __name__ == "__main__":
    main()
