#!/usr/bin/env python3
# Bad coupled parasitics for the crosstalk checks

import argparse
import re
import sys


def say(text):
    print(f"case: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="bad coupled parasitics")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--net", help="net whose couplings are scaled")
    parser.add_argument("--factor", type=float, default=1.0)
    parser.add_argument("--truncate", type=float, help="share of the file kept")
    parser.add_argument("--drop", action="store_true", help="delete the net's couplings instead")
    args = parser.parse_args()
    text = open(args.spef).read()

    # cut the file short
    if args.truncate is not None:
        keep = text[:int(len(text) * args.truncate)]
        keep = keep[:keep.rfind("\n") + 1]
        open(args.out, "w").write(keep)
        say(f"kept {len(keep)} of {len(text)} characters of {args.spef}")
        return

    # find the net's index in the name map
    match = None
    for found in re.finditer(r"^(\*\d+) (\S+)$", text, re.M):
        if found.group(2).replace("\\", "") == args.net:
            match = found
            break
    if not match:
        sys.exit(f"case: FAIL net {args.net} is not in the name map of {args.spef}")
    index = match.group(1)
    # collect the net's pins and ports from its connections
    block = re.search(r"^\*D_NET %s .*?^\*END" % re.escape(index), text, re.M | re.S)
    if not block:
        sys.exit(f"case: FAIL net {args.net} has no parasitics in {args.spef}")
    pins = set(re.findall(r"^\*[IP] (\S+)", block.group(0), re.M))
    internal = re.compile(r"^%s(:\d+)?$" % re.escape(index))

    def ours(token):
        return token in pins or internal.match(token)


    # scale every coupling that has a node of the net
    scaled = 0
    lines = text.split("\n")
    section = None
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*"):
            section = fields[0] if fields else None
            continue
        if section == "*CAP" and len(fields) == 4 and fields[0].isdigit():
            try:
                value = float(fields[3])
            except ValueError:
                continue
            if ours(fields[1]) or ours(fields[2]):
                lines[number] = None if args.drop else f"{fields[0]} {fields[1]} {fields[2]} {value * args.factor:.6g}"
                scaled += 1
    if scaled == 0:
        sys.exit(f"case: FAIL net {args.net} has no coupling in {args.spef}")
    open(args.out, "w").write("\n".join(line for line in lines if line is not None))
    action = "deleted" if args.drop else f"scaled by {args.factor}"
    say(f"{action} {scaled} couplings of {args.net} ({index})")


if __name__ == "__main__":
    main()
