#!/usr/bin/env python3
"""Redirect-miss latency of the workload over a range of seeds"""
import argparse
import collections
import os
import re
import sys

LIMIT = 32
SUMMARY = re.compile(r"^redirects (\d+), to cached packets measured (\d+) \(worst (\d+) cycles\), "
                     r"others (\d+) \(worst (\d+) cycles\)$")
THROUGHPUT = re.compile(r"^FIGURE packets_per_cycle ([0-9.]+)$")


def fail(text):
    sys.exit(f"sweep: FAIL {text}")


# read one program's log
def read_log(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as log:
        lines = log.read().splitlines()
    if not lines or lines[-1] != "BENCH PASS":
        fail(f"{path}: the bench did not pass")
    summaries = [SUMMARY.match(line) for line in lines]
    summaries = [match for match in summaries if match]
    throughputs = [THROUGHPUT.match(line) for line in lines]
    throughputs = [match for match in throughputs if match]
    if len(summaries) != 1 or len(throughputs) != 1:
        fail(f"{path}: expected one redirect summary and one throughput line")
    misses = int(summaries[0].group(4))
    worst = int(summaries[0].group(5))
    if misses == 0:
        fail(f"{path}: no redirect to a packet that missed")
    return misses, worst, float(throughputs[0].group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--last", type=int, required=True)
    args = parser.parse_args()
    if args.last < args.first:
        fail("empty seed range")

    # gather every seed
    worst_of = {}
    throughput = []
    misses = 0
    for seed in range(args.first, args.last + 1):
        count, worst, rate = read_log(os.path.join(args.dir, f"seed-{seed}.log"))
        worst_of[seed] = worst
        throughput.append(rate)
        misses += count

    # report the spread of each program's worst miss
    spread = collections.Counter(worst_of.values())
    print(f"sweep: seeds {args.first} to {args.last}, {len(worst_of)} programs, {misses} redirects that missed")
    print("sweep: worst miss of a program  programs")
    for cycles in sorted(spread):
        print(f"sweep: {cycles:>24}  {spread[cycles]}")
    highest = max(worst_of.values())
    over = sorted(seed for seed, worst in worst_of.items() if worst > LIMIT)
    print(f"sweep: worst {highest} cycles, at seeds {' '.join(str(seed) for seed, worst in worst_of.items() if worst == highest)}")
    print(f"sweep: throughput {min(throughput):.4f} to {max(throughput):.4f} packets a cycle")
    if over:
        fail(f"{len(over)} programs above {LIMIT} cycles: seeds {' '.join(map(str, over))}")
    print(f"sweep: PASS, no program above {LIMIT} cycles")


if __name__ == "__main__":
    main()
