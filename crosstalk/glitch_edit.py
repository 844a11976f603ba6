#!/usr/bin/env python3
# Coupling edits for the glitch bound's cases

import argparse
import sys


def fail(text):
    print(f"glitch-edit: FAIL {text}")
    sys.exit(1)


def edit_spef(source, target, scale, raised, factor):
    with open(source) as stream:
        lines = stream.read().splitlines()

    # find the raised net's index, pins and internal nodes
    index = None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1].replace("\\", "") == raised:
            index = words[0]
            break
        if line.startswith("*PORTS"):
            break
    if raised and index is None:
        fail(f"no net {raised} in the name map of {source}")
    nodes = set()
    inside = False
    for line in lines:
        if line.startswith("*D_NET"):
            inside = line.split()[1] == index
        elif inside and line.startswith(("*I ", "*P ")):
            nodes.add(line.split()[1])
        elif inside and line.startswith("*END"):
            break

    # scale every coupling and raise the net's own
    touched = 0
    section = None
    with open(target, "w") as stream:
        for line in lines:
            if line.startswith(("*CAP", "*RES", "*CONN", "*END", "*D_NET")):
                section = line.split()[0]
            words = line.split()
            if section == "*CAP" and len(words) == 4:
                value = float(words[3]) * scale
                if raised and any(node in nodes or node.startswith(index + ":") for node in words[1:3]):
                    value *= factor
                    touched += 1
                line = f"{words[0]} {words[1]} {words[2]} {value:.6g}"
            stream.write(line + "\n")
    if raised and not touched:
        fail(f"net {raised} has no coupling in {source}")
    extra = f", {touched} lines of {raised} times {factor:g} more" if raised else ""
    print(f"glitch-edit: wrote {target}, couplings times {scale:g}{extra}")


def edit_csv(source, target, scale):
    with open(source) as stream, open(target, "w") as out:
        out.write(stream.readline())
        for line in stream:
            fields = line.rstrip("\n").split(",")
            fields[6] = f"{float(fields[6]) * scale:.6g}"
            out.write(",".join(fields) + "\n")
    print(f"glitch-edit: wrote {target}, couplings times {scale:g}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("spef", "csv"))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--raise-net")
    parser.add_argument("--factor", type=float, default=1.0)
    args = parser.parse_args()
    if args.kind == "spef":
        edit_spef(args.source, args.target, args.scale, args.raise_net, args.factor)
    else:
        edit_csv(args.source, args.target, args.scale)


if __name__ == "__main__":
    main()
