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
    node = re.compile(r"^%s(:\d+)?$" % re.escape(index))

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
            if node.match(fields[1]) or node.match(fields[2]):
                lines[number] = f"{fields[0]} {fields[1]} {fields[2]} {value * args.factor:.6g}"
                scaled += 1
    if scaled == 0:
        sys.exit(f"case: FAIL net {args.net} has no coupling in {args.spef}")
    open(args.out, "w").write("\n".join(lines))
    say(f"scaled {scaled} couplings of {args.net} ({index}) by {args.factor}")


if __name__ == "__main__":
    main()
