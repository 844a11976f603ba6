#!/usr/bin/env python3
# Bad netlists for the scan shift and four-state checks

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def say(text):
    print(f"case: {text}", flush=True)


def instances(text, master_pattern):
    for match in INSTANCE.finditer(text):
        if re.match(master_pattern, match.group(1)):
            yield match


def connection(body, pin):
    found = re.search(r"\.%s\s*\(\s*([^()]*?)\s*\)" % re.escape(pin), body)
    if not found:
        raise SystemExit(f"case: FAIL pin {pin} not found")
    return found


def replace_pin(text, match, pin, net):
    body = match.group(3)
    old = connection(body, pin)
    start = match.start(3) + old.start(1)
    end = match.start(3) + old.end(1)
    return text[:start] + net + text[end:], old.group(1)


def first(text, master_pattern, name_pattern=".*"):
    for match in instances(text, master_pattern):
        if re.search(name_pattern, match.group(2)):
            return match
    raise SystemExit(f"case: FAIL no instance of {master_pattern} named like {name_pattern}")


parser = argparse.ArgumentParser()
parser.add_argument("edit", choices=["reconnect-scan-input", "tie-sram-enable", "free-gate-test", "drive-unknown"])
parser.add_argument("netlist")
parser.add_argument("out")
parser.add_argument("--name", default=".*", help="pattern of the instance to edit")
parser.add_argument("--port", help="output port to drive unknown")
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()

if arguments.edit == "reconnect-scan-input":
    # feed a scan flop's SI from its own D, which cuts the chain before it
    flop = first(text, r"SDFH", arguments.name)
    data = connection(flop.group(3), "D").group(1)
    text, old = replace_pin(text, flop, "SI", data)
    say(f"{flop.group(2)}.SI moved from {old} to {data}")

elif arguments.edit == "tie-sram-enable":
    # drive the SRAM enable from a scan flop's output, which toggles in shift
    sram = first(text, r"fakeram7_", arguments.name)
    flop = first(text, r"SDFH")
    live = connection(flop.group(3), "QN").group(1)
    text, old = replace_pin(text, sram, "ce_in", live)
    say(f"{sram.group(2)}.ce_in moved from {old} to {live} ({flop.group(2)}.QN)")

elif arguments.edit == "free-gate-test":
    # hold the clock gate's test pin low, so that shift depends on its enable
    gate = first(text, r"ICG", arguments.name)
    text, old = replace_pin(text, gate, "SE", "1'b0")
    say(f"{gate.group(2)}.SE moved from {old} to 1'b0")

elif arguments.edit == "drive-unknown":
    # cut the port from its driver and drive it unknown
    port = arguments.port
    cut = f"{port}_cut"
    pattern = re.compile(r"(\.\w+\s*\(\s*)%s(\s*\))" % re.escape(port))
    text, count = pattern.subn(r"\g<1>%s\g<2>" % cut, text)
    if count == 0:
        raise SystemExit(f"case: FAIL no connection to {port}")
    declaration = re.search(r"^\s*output\s+%s\s*;\n" % re.escape(port), text, re.M)
    if not declaration:
        raise SystemExit(f"case: FAIL no output declaration of {port}")
    text = (text[:declaration.end()] + f"  wire {cut};\n  assign {port} = 1'bx;\n" + text[declaration.end():])
    say(f"{port} cut from {count} connection(s) and driven 1'bx")

Path(arguments.out).write_text(text)
say(f"wrote {arguments.out}")
sys.exit(0)
