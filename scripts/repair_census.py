#!/usr/bin/env python3
"""Repair census of the top."""

import argparse
import collections
import math
import re
import sys

STAGES = ["3_3_place_gp", "3_4_place_resized", "3_place", "4_1_cts", "5_1_grt", "5_2_route", "6_final"]
STEP_OF_STAGE = {
    "3_4_place_resized": "placement repair",
    "4_1_cts": "tree step",
    "5_1_grt": "global route",
    "5_2_route": "routed repair",
    "6_final": "fill",
}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GROUPS = ["lb_*", "pk_*", "SRAM data and address", "rd_* and cfg_*", "scan", "reset", "other"]
SRAM_INPUTS = {"addr_in", "wd_in", "w_mask_in", "we_in", "ce_in"}


def fail(message):
    print(f"census: FAIL {message}")
    sys.exit(1)


def read_insts(path):
    insts = {}
    try:
        with open(path) as file:
            for line in file:
                fields = line.split()
                if len(fields) != 5:
                    fail(f"unparsed line in {path}: {line.strip()}")
                insts[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not insts:
        fail(f"no instances in {path}")
    return insts


def read_masters(path):
    masters = {}
    with open(path) as file:
        for line in file:
            name, width, height, sequential, block = line.split()
            masters[name] = (float(width) * float(height), sequential == "1", block == "1")
    return masters


def parse_lengths(text):
    lengths = {}
    for item in text.split(","):
        if item:
            layer, value = item.split("=")
            lengths[layer] = float(value)
    return lengths


def read_nets(path):
    nets = {}
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"unparsed line in {path}: {line[:80]}")
            name, kind, routed, guided, terms = fields
            pins = []
            for term in terms.split():
                pin, direction, x, y = term.rsplit(":", 3)
                pins.append((pin, direction, float(x), float(y)))
            nets[name] = (kind, parse_lengths(routed), parse_lengths(guided), pins)
    if not nets:
        fail(f"no nets in {path}")
    return nets


def read_reach(path):
    reach = collections.defaultdict(dict)
    try:
        with open(path) as file:
            for line in file:
                layer, buffer, length = line.split()
                reach[layer][re.sub(r"_ASAP7.*", "", buffer)] = float(length)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for layer in LAYERS[1:] + ["signal"]:
        if layer not in reach:
            fail(f"no reach for {layer} in {path}")
    return reach


def cell_name(master):
    return re.sub(r"_ASAP7.*", "", master)


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def is_fill(master):
    return re.match(r"(DECAP|FILLER|TAPCELL)", master) is not None


def kind_of(name, master, hold_kind):
    """Kinds of scripts/added_cells.tcl."""
    if is_fill(master):
        return "fill and decap"
    if (name.startswith("clkbuf") or name.startswith("clkload")) or ("_clk" in name and master.startswith("BUF")):
        return "clock tree buffers"
    if re.fullmatch(r"hold\d+", name):
        return hold_kind.get(name, "hold buffers, other paths")
    if master.startswith("BUF") or master.startswith("INV"):
        return "setup, slew and fanout buffers"
    return f"other new cells ({cell_name(master)})"


def repair_of(name, stage):
    """What the repair step mended, by the name prefix of its buffers."""
    prefixes = [
        ("load_slew", "design: slew"), ("max_cap", "design: capacitance"), ("fanout", "design: fanout"),
        ("max_length", "design: wire length"), ("wire", "design: along a wire"), ("rebuffer", "timing: setup"),
        ("split", "timing: setup"), ("clone", "timing: setup"), ("remap", "timing: logic"),
        ("hold", "timing: hold"), ("clkbuf", "tree"), ("clkload", "tree"), ("reset_delay", "reset delay"),
    ]
    for prefix, repair in prefixes:
        if name.startswith(prefix):
            return repair
    return "other"


def pin_split(pin):
    inst, _, term = pin.rpartition("/")
    return inst, term


def print_table(title, header, rows):
    print(f"census: {title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index]) for index, cell in enumerate(row)]
        print("census:   " + "  ".join(cells))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("census_dir")
    parser.add_argument("--log", required=True, help="log of global routing")
    parser.add_argument("--reach", required=True)
    arguments = parser.parse_args()
    folder = arguments.census_dir

    insts = {stage: read_insts(f"{folder}/{stage}.insts") for stage in STAGES}
    masters = read_masters(f"{folder}/6_final.masters")
    final = insts["6_final"]
    final_nets = read_nets(f"{folder}/6_final.nets")
    placed_nets = read_nets(f"{folder}/3_3_place_gp.nets")
    grt_nets = read_nets(f"{folder}/5_1_grt.nets")
    reach = read_reach(arguments.reach)
    print(f"census: read {len(STAGES)} stages, {len(final)} instances and {len(final_nets)} nets routed")

    # stage that made each instance
    made = {}
    for name in final:
        made[name] = "placement"
        for stage in STAGES[1:]:
            if name in insts[stage] and all(name not in insts[earlier] for earlier in STAGES[:STAGES.index(stage)]):
                made[name] = STEP_OF_STAGE.get(stage, "placement")
                break
    placed = insts["3_place"]

    # pins of the routed nets
    driver_of = {}
    loads_of = {}
    net_of_pin = {}
    for net, (kind, routed, guided, pins) in final_nets.items():
        loads_of[net] = [pin for pin in pins if pin[1] != "o"]
        for pin in pins:
            net_of_pin[pin[0]] = net
            if pin[1] == "o":
                driver_of[net] = pin

    def output_net(inst):
        for term in ("Y", "Z", "Q", "QN"):
            if f"{inst}/{term}" in net_of_pin:
                return net_of_pin[f"{inst}/{term}"]
        return None

    def input_net(inst):
        return net_of_pin.get(f"{inst}/A")

    added_repeater = {name for name in final if name not in insts["3_3_place_gp"] and is_repeater(final[name][0])}

    # hold chains, sorted as the added-cells script does
    hold_kind = {}
    for name in final:
        if not re.fullmatch(r"hold\d+", name) or name in placed:
            continue
        start = name
        while True:
            net = input_net(start)
            driver = driver_of.get(net) if net else None
            if driver is None:
                source = "unknown"
                break
            source_inst, _ = pin_split(driver[0])
            if source_inst == "PORT":
                source = "port"
                break
            if re.fullmatch(r"hold\d+", source_inst) and source_inst not in placed:
                start = source_inst
                continue
            source = source_inst
            break
        kind = "hold buffers after input ports" if source == "port" or source.startswith("input") else "hold buffers, other paths"
        ends = []
        todo = [name]
        seen = set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            net = output_net(current)
            for pin, direction, x, y in loads_of.get(net, []):
                inst, term = pin_split(pin)
                if re.fullmatch(r"hold\d+", inst) and inst not in placed:
                    todo.append(inst)
                else:
                    ends.append((inst, term))
        for inst, term in ends:
            if inst != "PORT" and inst in final and final[inst][0].startswith("fakeram7_"):
                kind = "hold buffers at SRAM inputs"
                break
            if term == "SI":
                kind = "hold buffers on shift paths"
            elif inst != "PORT" and term in ("RESETN", "SETN") and not masters.get(final[inst][0], (0, 0, False))[2]:
                kind = "delay cells at reset synchronizers"
        hold_kind[name] = kind

    # added cells by kind
    kinds = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, x, y) in final.items():
        if name in placed:
            continue
        kind = kind_of(name, master, hold_kind)
        kinds[kind][0] += 1
        kinds[kind][1] += masters[master][0]
    rows = [[kind, count, f"{area:.1f}"] for kind, (count, area) in sorted(kinds.items())]
    cells = sum(count for kind, (count, area) in kinds.items() if kind != "fill and decap")
    area = sum(area for kind, (count, area) in kinds.items() if kind != "fill and decap")
    rows.append(["all but fill and decap", cells, f"{area:.1f}"])
    print_table(f"cells added after placement, of {sum(1 for name in placed if not is_fill(placed[name][0]))} placed"
                " cells other than taps", ["kind", "cells", "um2"], rows)

    # added repeaters by step and repair
    steps = collections.Counter()
    for name in added_repeater:
        if kind_of(name, final[name][0], hold_kind) == "setup, slew and fanout buffers" or made[name] == "placement repair":
            steps[(made[name], repair_of(name, made[name]))] += 1
    print_table("setup, slew and fanout buffers by step", ["step", "repair", "buffers"],
                [[step, repair, count] for (step, repair), count in sorted(steps.items())])

    # repair_design's own counts
    findings = collections.OrderedDict()
    try:
        log = open(arguments.log).read()
    except OSError as error:
        fail(f"cannot read {arguments.log}: {error}")
    section = log.split("repair_design", 1)
    if len(section) < 2:
        fail(f"no repair_design in {arguments.log}")
    design_log = section[1].split("repair_timing", 1)[0]
    for label, pattern in [("slew", r"Found (\d+) slew violations"), ("capacitance", r"Found (\d+) capacitance violations"),
                           ("fanout", r"Found (\d+) fanout violations"), ("long wires", r"Found (\d+) long wires")]:
        match = re.search(pattern, design_log)
        findings[label] = int(match.group(1)) if match else 0
    inserted = re.search(r"Inserted (\d+) buffers in (\d+) nets", design_log)
    if not inserted:
        fail(f"no count of inserted buffers in the repair_design part of {arguments.log}")
    buffers, nets_repaired = int(inserted.group(1)), int(inserted.group(2))
    rows = [[label, count] for label, count in findings.items()]
    rows.append(["nets repaired", nets_repaired])
    rows.append(["nets repaired for no limit found", nets_repaired - sum(findings.values())])
    rows.append(["buffers inserted", buffers])
    print_table("global-route repair_design, from its log", ["finding", "count"], rows)

    # trace each buffer tree to its original driver and its loads
    trees = {}
    tree_of_net = {}
    for net, (kind, routed, guided, pins) in final_nets.items():
        driver = driver_of.get(net)
        if driver is None or kind != "SIGNAL":
            continue
        inst, term = pin_split(driver[0])
        if inst in added_repeater:
            continue
        root = driver[0]
        tree = {"root": root, "nets": [], "buffers": [], "loads": []}
        todo = [net]
        while todo:
            current = todo.pop()
            tree["nets"].append(current)
            tree_of_net[current] = root
            for pin, direction, x, y in loads_of.get(current, []):
                load_inst, load_term = pin_split(pin)
                if load_inst in added_repeater and load_term == "A":
                    tree["buffers"].append(load_inst)
                    following = output_net(load_inst)
                    if following is not None and following not in tree_of_net:
                        todo.append(following)
                else:
                    tree["loads"].append((pin, x, y))
        trees[root] = tree
    orphans = [name for name in added_repeater if output_net(name) not in tree_of_net and input_net(name) is not None
               and kind_of(name, final[name][0], hold_kind) == "setup, slew and fanout buffers"]
    if orphans:
        fail(f"{len(orphans)} added buffers reached from no original driver, such as {orphans[0]}")

    # original nets before repair
    placed_net_of_pin = {}
    for net, (kind, routed, guided, pins) in placed_nets.items():
        for pin in pins:
            if pin[1] == "o":
                placed_net_of_pin[pin[0]] = net

    def group_of(root, loads, original):
        root_inst, root_term = pin_split(root)
        partition_loads = [pin_split(pin)[1] for pin, x, y in loads if pin_split(pin)[0].startswith("u_thread")]
        load_terms = {pin_split(pin)[1] for pin, x, y in loads}
        load_masters = {final.get(pin_split(pin)[0], ("",))[0] for pin, x, y in loads}
        if any(term.startswith("lb_") for term in partition_loads):
            return "lb_*"
        if root_inst.startswith("u_thread") and root_term.startswith("pk_"):
            return "pk_*"
        if any(master.startswith("fakeram7_") for master in load_masters) and load_terms & SRAM_INPUTS:
            return "SRAM data and address"
        if any(term.startswith(("rd_", "cfg_")) for term in partition_loads) or re.search(r"(^|[._])(rd|cfg)_", original):
            return "rd_* and cfg_*"
        if load_terms & {"RESETN", "SETN"} or re.search(r"rst|reset", original):
            return "reset"
        if "scan" in original or load_terms & {"SI", "SE", "scan_en"} or any(term.startswith("scan") for term in partition_loads):
            return "scan"
        return "other"

    def budget(lengths, buffer):
        used = 0.0
        for layer, length in lengths.items():
            if layer == "M1":
                used += length / reach["M2"][buffer]
            else:
                used += length / reach[layer][buffer]
        return used

    buffer_names = sorted(reach["M2"], key=lambda name: reach["M2"][name])
    table = collections.defaultdict(lambda: collections.Counter())
    lengths_of_group = collections.defaultdict(float)
    for root, tree in trees.items():
        original = placed_net_of_pin.get(root, tree["nets"][0])
        group = group_of(root, tree["loads"], original)
        row = table[group]
        row["nets"] += 1
        lengths = collections.Counter()
        for net in tree["nets"]:
            lengths.update(final_nets[net][1])
        total = sum(lengths.values())
        lengths_of_group[group] += total
        buffers = [name for name in tree["buffers"] if kind_of(name, final[name][0], hold_kind) == "setup, slew and fanout buffers"]
        if buffers:
            row["buffered"] += 1
        for name in buffers:
            row[made[name]] += 1
            if made[name] == "global route":
                row["grt " + repair_of(name, made[name]).split(":")[0]] += 1
        row["added"] += sum(1 for name in buffers if name not in placed)
        for buffer in buffer_names:
            row["need " + buffer] += max(0, math.ceil(budget(lengths, buffer)) - 1)
        if buffers and budget(lengths, buffer_names[0]) <= 1.0:
            row["buffered, need none"] += 1
        if tree["loads"]:
            root_x, root_y = (final_nets[tree["nets"][0]][3][0][2], final_nets[tree["nets"][0]][3][0][3])
            for pin in final_nets[tree["nets"][0]][3]:
                if pin[0] == root:
                    root_x, root_y = pin[2], pin[3]
            farthest = max(abs(x - root_x) + abs(y - root_y) for pin, x, y in tree["loads"])
            row["chain " + buffer_names[0]] += max(0, math.ceil(farthest / reach["M4"][buffer_names[0]]) - 1)
    header = ["group", "nets", "buffered", "need none", "route mm", "placement", "tree", "grt design", "grt timing", "routed", "added"] + \
        [f"need {buffer}" for buffer in buffer_names] + [f"chain {buffer_names[0]} M4"]
    rows = []
    totals = collections.Counter()
    for group in GROUPS:
        row = table[group]
        totals.update(row)
        totals["length"] += lengths_of_group[group]
        rows.append([group, row["nets"], row["buffered"], row["buffered, need none"], f"{lengths_of_group[group] / 1000:.1f}", row["placement repair"],
                     row["tree step"], row["grt design"], row["grt timing"], row["routed repair"], row["added"]] +
                    [row[f"need {buffer}"] for buffer in buffer_names] + [row[f"chain {buffer_names[0]}"]])
    rows.append(["all", totals["nets"], totals["buffered"], totals["buffered, need none"], f"{totals['length'] / 1000:.1f}", totals["placement repair"],
                 totals["tree step"], totals["grt design"], totals["grt timing"], totals["routed repair"], totals["added"]] +
                [totals[f"need {buffer}"] for buffer in buffer_names] + [totals[f"chain {buffer_names[0]}"]])
    print_table("buffers by net group against the count that the routed lengths need", header, rows)

    # layers of the nets that global routing repaired
    repaired_nets = set()
    for net, (kind, routed, guided, pins) in grt_nets.items():
        if kind != "SIGNAL":
            continue
        for pin, direction, x, y in pins:
            inst, term = pin_split(pin)
            if inst in insts["5_1_grt"] and inst not in insts["4_1_cts"] and repair_of(inst, "global route").startswith("design"):
                repaired_nets.add(net)
    layer_sums = {"repaired": collections.Counter(), "met": collections.Counter()}
    for net, (kind, routed, guided, pins) in grt_nets.items():
        if kind != "SIGNAL":
            continue
        layer_sums["repaired" if net in repaired_nets else "met"].update(guided)
    rows = []
    for layer in LAYERS:
        repaired = layer_sums["repaired"][layer]
        met = layer_sums["met"][layer]
        rows.append([layer, f"{repaired / 1000:.1f}", f"{100 * repaired / max(1, sum(layer_sums['repaired'].values())):.1f}",
                     f"{met / 1000:.1f}", f"{100 * met / max(1, sum(layer_sums['met'].values())):.1f}"])
    print_table(f"global routes by layer, {len(repaired_nets)} nets at repair_design's buffers against"
                f" {sum(1 for net in grt_nets if net not in repaired_nets)} others",
                ["layer", "repaired mm", "%", "others mm", "%"], rows)

    # clock tree leaves by their sinks
    clock_nets = [net for net, (kind, routed, guided, pins) in final_nets.items() if kind == "CLOCK"]
    leaves = collections.Counter()
    spare_only = 0
    leaf_count = 0
    for net in clock_nets:
        driver = driver_of.get(net)
        if driver is None:
            continue
        inst, term = pin_split(driver[0])
        if not (inst.startswith("clkbuf") or inst.startswith("clkload")):
            continue
        sinks = [pin_split(pin) for pin, direction, x, y in loads_of[net]]
        if any(sink_inst.startswith("clkbuf") for sink_inst, sink_term in sinks):
            continue
        leaf_count += 1
        served = set()
        for sink_inst, sink_term in sinks:
            master = final.get(sink_inst, ("",))[0]
            if sink_inst.startswith("u_thread"):
                served.add("partition clock pins")
            elif sink_inst.startswith("spare_"):
                served.add("spare flops " + re.sub(r"^spare_(.+)_[a-z0-9]+_\d+$", r"\1", sink_inst))
            elif master.startswith("ICG") or "clock_gate" in sink_inst or "cg" in sink_inst.split(".")[-1]:
                served.add("SRAM clock gates")
            elif master.startswith("fakeram7_"):
                served.add("SRAM clock pins")
            else:
                served.add("top flops " + sink_inst.split(".")[0])
        if all(item.startswith("spare flops") for item in served):
            spare_only += 1
        for item in served:
            leaves[item] += 1
    rows = [[item, count] for item, count in sorted(leaves.items())]
    clock_buffers = sum(1 for name in final if name not in placed and kind_of(name, final[name][0], hold_kind) == "clock tree buffers")
    rows.append(["leaf buffers", leaf_count])
    rows.append(["leaf buffers that serve spare flops alone", spare_only])
    rows.append(["clock tree buffers", clock_buffers])
    print_table("clock leaf buffers by the sinks that they drive (a leaf counts once for each kind)", ["sinks", "leaves"], rows)

    # threshold voltage by the step that made or swapped the cell
    vt = collections.defaultdict(lambda: [0, 0.0])
    cells_all = 0
    area_all = 0.0
    for name, (master, x, y) in final.items():
        if is_fill(master) or masters[master][2]:
            continue
        cells_all += 1
        area_all += masters[master][0]
        if not master.endswith("_SL"):
            continue
        first = next(stage for stage in STAGES if name in insts[stage] and insts[stage][name][0].endswith("_SL"))
        how = "inserted" if made[name] == STEP_OF_STAGE.get(first, "placement") else "swapped"
        slot = vt[(STEP_OF_STAGE.get(first, "floorplan to global placement"), how)]
        slot[0] += 1
        slot[1] += masters[master][0]
    rows = [[step, how, count, f"{area:.1f}"] for (step, how), (count, area) in sorted(vt.items())]
    slvt_cells = sum(slot[0] for slot in vt.values())
    slvt_area = sum(slot[1] for slot in vt.values())
    rows.append(["all", "", slvt_cells, f"{slvt_area:.1f}"])
    print_table(f"SLVT cells by the step that made them, {100 * slvt_cells / cells_all:.1f} % of {cells_all} cells,"
                f" {100 * slvt_area / area_all:.1f} % of their area", ["step", "how", "cells", "um2"], rows)

if __name__ == "__main__":
    main()
