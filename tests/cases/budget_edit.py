#!/usr/bin/env python3
# Partition budgets with one input group raised

import argparse
import re
import sys
from pathlib import Path


def say(text):
    print(f"case: {text}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--port", required=True, help="a port of the group to raise")
parser.add_argument("--min-ps", required=True, type=float, help="the group's new minimum input delay")
parser.add_argument("--toml", required=True, type=Path)
parser.add_argument("--constraints", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
arguments = parser.parse_args()
arguments.out.mkdir(parents=True, exist_ok=True)
(arguments.out / "constraints").mkdir(exist_ok=True)

# raise the group's first input_ns in every mode of the sign-off configuration
blocks = re.split(r"(?m)^(?=\[\[)", arguments.toml.read_text())
raised = 0
for index, block in enumerate(blocks):
    if not block.startswith("[[timing.port]]"):
        continue
    names = re.search(r"(?m)^name\s*=\s*\[([^\]]*)\]", block)
    if not names or f'"{arguments.port}"' not in names.group(1):
        continue
    block, count = re.subn(r"(?m)^(input_ns\s*=\s*\[)\s*[0-9.]+", rf"\g<1>{arguments.min_ps / 1000:.3f}", block)
    blocks[index] = block
    raised += count
if raised == 0:
    raise SystemExit(f"case: FAIL no input budget names {arguments.port} in {arguments.toml}")
(arguments.out / arguments.toml.name).write_text("".join(blocks))
say(f"{raised} input budgets of {arguments.port}'s group raised to {arguments.min_ps:.1f} ps in {arguments.toml.name}")

# raise the same group's minimum input delay in each mode's constraints
for sdc in sorted(arguments.constraints.glob("ifu_thread.*.sdc")):
    text = sdc.read_text()
    groups = [match.group(1) for match in re.finditer(r"(?m)^set (\w+) \[get_ports \{([^}]*)\}\]", text)
              if arguments.port in match.group(2).split()]
    count = 0
    # the delay stands alone or as the value once the tree is built
    for group in groups:
        for pattern in (rf"(?m)^(set_input_delay .*-min )[0-9.]+( \${group}\b)",
                        rf"(?m)^(set_input_delay .*-min \[expr \{{\$\w+ \? )[0-9.]+( : 0\}}\] \${group}\b)"):
            text, found = re.subn(pattern, rf"\g<1>{arguments.min_ps:g}\g<2>", text)
            count += found
    if count == 0:
        raise SystemExit(f"case: FAIL no minimum input delay of {arguments.port} in {sdc}")
    (arguments.out / "constraints" / sdc.name).write_text(text)
    say(f"{count} minimum input delays raised in {sdc.name}")

# copy the top's constraints as they are
for sdc in sorted(arguments.constraints.glob("ifu_top.*.sdc")):
    (arguments.out / "constraints" / sdc.name).write_text(sdc.read_text())
    say(f"copied {sdc.name}")
sys.exit(0)
