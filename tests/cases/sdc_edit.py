#!/usr/bin/env python3
# Bad hand-off constraints

import argparse
import re
import sys
from pathlib import Path


def say(text):
    print(f"case: {text}", flush=True)


def misspell(name):
    # swap the last two letters of the name's last word
    match = re.search(r"([A-Za-z])([A-Za-z])([^A-Za-z]*)$", name)
    if not match or match.group(1) == match.group(2):
        raise SystemExit(f"case: FAIL cannot misspell {name}")
    return name[:match.start()] + match.group(2) + match.group(1) + match.group(3)


parser = argparse.ArgumentParser()
parser.add_argument("edit", choices=["misspell-pin", "misspell-port", "drop-reference", "drop-distance"])
parser.add_argument("sdc")
parser.add_argument("out")
arguments = parser.parse_args()

text = Path(arguments.sdc).read_text()

if arguments.edit == "misspell-pin":
    # misspell the first pin that a command names
    match = re.search(r"\[get_pins \{([^}\s]+)\}\]|\[get_pins ([^\]\s]+)\]", text)
    if not match:
        raise SystemExit("case: FAIL no get_pins in the constraints")
    group = 1 if match.group(1) else 2
    wrong = misspell(match.group(group))
    text = text[:match.start(group)] + wrong + text[match.end(group):]
    say(f"pin {match.group(group)} misspelt as {wrong}")

elif arguments.edit == "misspell-port":
    # misspell the first port named outside a clock definition
    match = re.search(r"^(?!create_clock).*?\[get_ports \{?([^}\]\s]+)", text, re.M)
    if not match:
        raise SystemExit("case: FAIL no port outside the clock definitions")
    wrong = misspell(match.group(1))
    text = text[:match.start(1)] + wrong + text[match.end(1):]
    say(f"port {match.group(1)} misspelt as {wrong}")

elif arguments.edit == "drop-reference":
    # refer every port budget to the clock port instead of the reference register
    text, count = re.subn(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text)
    if count == 0:
        raise SystemExit("case: FAIL no reference pin in the constraints")
    say(f"reference pin taken off {count} port budgets")

elif arguments.edit == "drop-distance":
    # take off the comment lines that give each reference register's distance
    # from the mean clock arrival
    text, count = re.subn(r"(?m)^#\s+\w+\s+\S+/CLK\s+[-+][0-9.]+\s+[-+][0-9.]+\s*\n", "", text)
    if count == 0:
        raise SystemExit("case: FAIL no reference distance in the constraints")
    say(f"{count} reference distance lines taken off")

Path(arguments.out).write_text(text)
say(f"wrote {arguments.out}")
sys.exit(0)
