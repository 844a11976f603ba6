#!/usr/bin/env python3
# Noise thresholds of the receiving cells

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

VDD = 0.77
TEMPERATURE = 0
OUTPUT_FRACTION = 0.1
RAMP_NS = 2.0
OUTPUTS = ("Y", "QN", "GCLK", "CON", "SN")
RESISTANCE_FLOOR = 0.1
MODELS = None

# receiving pins simulated
# Each case holds the cell's other inputs so that the pin reaches the
# output. A static pin takes a slow glitch, so the height found is the DC
# limit that a narrow glitch needs more than. A clock pin takes the glitch
# after a real edge with D changed, and a data, scan or enable pin is held at
# the glitch's height through a real clock edge.
CASES = [
    ("INVx1", "A", "Y", "static", {}),
    ("INVxp33", "A", "Y", "static", {}),
    ("CKINVDCx16", "A", "Y", "static", {}),
    ("BUFx2", "A", "Y", "static", {}),
    ("BUFx12f", "A", "Y", "static", {}),
    ("HB1xp67", "A", "Y", "static", {}),
    ("HB4xp67", "A", "Y", "static", {}),
    ("NAND2x1", "A", "Y", "static", {"B": 1}),
    ("NAND2x1", "B", "Y", "static", {"A": 1}),
    ("NOR2x1", "A", "Y", "static", {"B": 0}),
    ("NOR2x1", "B", "Y", "static", {"A": 0}),
    ("AND2x2", "A", "Y", "static", {"B": 1}),
    ("OR2x2", "A", "Y", "static", {"B": 0}),
    ("AOI21x1", "A1", "Y", "static", {"A2": 1, "B": 0}),
    ("AOI21x1", "B", "Y", "static", {"A1": 0, "A2": 0}),
    ("OAI21x1", "A1", "Y", "static", {"A2": 0, "B": 1}),
    ("OAI21x1", "B", "Y", "static", {"A1": 1, "A2": 1}),
    ("AO21x1", "A1", "Y", "static", {"A2": 1, "B": 0}),
    ("AO32x1", "B1", "Y", "static", {"A1": 0, "A2": 0, "A3": 0, "B2": 1}),
    ("OA211x2", "A1", "Y", "static", {"A2": 0, "B": 1, "C": 1}),
    ("OA332x1", "C1", "Y", "static", {"A1": 1, "A2": 0, "A3": 0, "B1": 1, "B2": 0, "B3": 0, "C2": 0}),
    ("XOR2x2", "A", "Y", "static", {"B": 0}),
    ("MAJx2", "A", "Y", "static", {"B": 1, "C": 0}),
    ("FAx1", "A", "CON", "static", {"B": 1, "CI": 0}),
    ("SDFHx1", "CLK", "QN", "clock", {"SE": 0, "SI": 0}),
    ("SDFHx1", "D", "QN", "capture", {"SE": 0, "SI": 0}),
    ("SDFHx1", "SI", "QN", "capture", {"SE": 1, "D": 0}),
    ("SDFHx1", "SE", "QN", "capture", {"D": 0, "SI": 1}),
    ("DFFASRHQNx1", "CLK", "QN", "clock", {"RESETN": 1, "SETN": 1}),
    ("DFFASRHQNx1", "D", "QN", "capture", {"RESETN": 1, "SETN": 1}),
    ("DFFASRHQNx1", "RESETN", "QN", "async", {"SETN": 1, "D": 1}),
    ("DFFASRHQNx1", "SETN", "QN", "async", {"RESETN": 1, "D": 0}),
    ("ICGx2", "CLK", "GCLK", "static", {"ENA": 1, "SE": 0}),
    ("ICGx2", "ENA", "GCLK", "capture", {"SE": 0}),
    ("ICGx2", "SE", "GCLK", "capture", {"ENA": 0}),
]

SUFFIX = {"L": "ASAP7_75t_L", "SL": "ASAP7_75t_SL"}


def say(text):
    print(f"threshold: {text}", flush=True)


def read_subckts(path):
    blocks = {}
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.lower().startswith(".subckt"):
                name = line.split()[1]
                lines = []
            if name is None:
                continue
            text = re.sub(r"\s\$.*", "", line.rstrip("\n"))
            if text.startswith("*") or text.strip() in ("", "+"):
                continue
            if text.startswith("+") and lines:
                lines[-1] += " " + text[1:].strip()
                continue
            lines.append(text)
            if line.lower().startswith(".ends"):
                blocks[name] = lines
                name = None
    return blocks


def cell_netlist(blocks, cell):
    if cell not in blocks:
        raise KeyError(f"no subcircuit {cell} in the kit's netlist")
    order = []
    todo = [cell]
    while todo:
        name = todo.pop()
        if name in order:
            continue
        order.append(name)
        for line in blocks[name]:
            if line.lower().startswith("x"):
                words = line.split()
                todo.append(words[-1])
    text = []
    for name in reversed(order):
        if name not in blocks:
            raise KeyError(f"no subcircuit {name} in the kit's netlist")
        for line in blocks[name]:
            # The compact model takes fins, not a width, and ngspice wants N
            # in front of a device that an OSDI model describes.
            if re.match(r"^M", line):
                line = "N" + re.sub(r"\sW=\S+", "", line)
            # Raise the extracted resistors below 0.1 ohm to 0.1 ohm. With the
            # cells' aF coupling caps they make time constants far below a
            # femtosecond, and the flops' and clock gate's transients stall
            # near 5 ps.
            words = line.split()
            if re.match(r"^[rR]\d+$", words[0]) and float(words[3]) < RESISTANCE_FLOOR:
                words[3] = str(RESISTANCE_FLOOR)
                line = " ".join(words)
            text.append(line)
    ports = blocks[cell][0].split()[2:]
    return "\n".join(text), ports


def pwl(points):
    return "PWL(" + " ".join(f"{time:.4f}n {value:.5f}" for time, value in points) + ")"


def deck(case, vt, netlist, ports, glitch, level):
    cell, pin, output, kind, others = case
    name = f"{cell}_{SUFFIX[vt]}"
    rest = 0.0 if glitch == "high" else VDD
    peak = rest + level if glitch == "high" else rest - level
    edge = 0.02
    start = 4.0
    waves = {port: f"DC {VDD * value}" for port, value in others.items()}

    # stimulus by kind
    if kind == "static":
        waves[pin] = pwl([(0, rest), (start, rest), (start + RAMP_NS, peak), (start + 2 * RAMP_NS, rest)])
        stop = start + 3 * RAMP_NS
    elif kind == "clock":
        # capture D=0 on a real edge, set D=1, then glitch the quiet clock
        waves["D"] = pwl([(0, 0), (3, 0), (3 + edge, VDD)])
        first = [(0, 0), (1, 0), (1 + edge, VDD)]
        if glitch == "high":
            first += [(2, VDD), (2 + edge, 0)]
        waves[pin] = pwl(first + [(start, rest), (start + RAMP_NS, peak), (start + 2 * RAMP_NS, rest)])
        stop = start + 3 * RAMP_NS
    elif kind == "capture":
        # the pin is held at the glitch's peak through a real clock edge
        clock = [(0, 0), (1, 0), (1 + edge, VDD), (2, VDD), (2 + edge, 0),
                 (start + 1, 0), (start + 1 + edge, VDD), (start + 2, VDD), (start + 2 + edge, 0)]
        waves["CLK"] = pwl(clock)
        waves[pin] = pwl([(0, rest), (start, rest), (start + 0.5, peak), (start + 1.5, peak), (start + 2, rest)])
        stop = start + 3
    elif kind == "async":
        # capture a state on a real edge, then pulse the inactive pin
        waves["CLK"] = pwl([(0, 0), (1, 0), (1 + edge, VDD), (2, VDD), (2 + edge, 0)])
        waves[pin] = pwl([(0, rest), (start, rest), (start + RAMP_NS, peak), (start + 2 * RAMP_NS, rest)])
        stop = start + 3 * RAMP_NS
    else:
        raise ValueError(kind)

    lines = [f"* {name} {pin} {glitch} glitch of {level:.4f} V", f".include {MODELS}", netlist,
             f"VVDD vdd 0 DC {VDD}", "VVSS vss 0 DC 0"]
    for port, wave in waves.items():
        lines.append(f"V{port} in_{port} 0 {wave}")
    nodes = []
    for port in ports:
        if port == "VDD":
            nodes.append("vdd")
        elif port == "VSS":
            nodes.append("vss")
        elif port in waves:
            nodes.append(f"in_{port}")
        elif port in OUTPUTS:
            nodes.append(f"out_{port}")
            lines.append(f"C{port} out_{port} 0 0.5f")
        else:
            raise KeyError(f"{name} pin {port} is neither held nor an output")
    # Integrate with Gear and a current tolerance of 0.1 nA. The trapezoidal
    # rule stops the flops with "timestep too small" at their fast input edges.
    lines += [f"Xcell {' '.join(nodes)} {name}", f".temp {TEMPERATURE}",
              ".option reltol=1e-4 method=gear abstol=1e-10 chgtol=1e-16", ".control",
              f"tran 5p {stop}n", "linearize", f"wrdata {{out}} v(out_{output})", ".endc", ".end"]
    return "\n".join(lines) + "\n", start - 0.5


def simulate(folder, tag, text):
    path = os.path.join(folder, tag + ".sp")
    data = os.path.join(folder, tag + ".dat")
    with open(path, "w") as stream:
        stream.write(text.replace("{out}", data))
    # Pin ngspice to one thread, since the jobs already run side by side.
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    result = subprocess.run(["ngspice", "-b", path], cwd=folder, capture_output=True, text=True, timeout=120,
                            env=environment)
    with open(path[:-3] + ".log", "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(data):
        raise RuntimeError(f"ngspice failed on {tag}, see {path[:-3]}.log")
    points = []
    with open(data) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2:
                points.append((float(words[0]), float(words[1])))
    if not points:
        raise RuntimeError(f"ngspice wrote no waveform for {tag}")
    return points


def moved(points, quiet, after):
    # the output stands off the quiet run's by more than the fraction
    worst = 0.0
    for (time, value), (_, reference) in zip(points, quiet):
        if time >= after * 1e-9:
            worst = max(worst, abs(value - reference))
    return worst > OUTPUT_FRACTION * VDD


def threshold(case, vt, glitch, blocks, folder):
    cell, pin = case[0], case[1]
    netlist, ports = cell_netlist(blocks, f"{cell}_{SUFFIX[vt]}")
    for port in (pin, case[2]):
        if port not in ports:
            raise KeyError(f"{cell}_{SUFFIX[vt]} has no pin {port}")
    tag = f"{cell}_{vt}_{pin}_{glitch}"
    text, after = deck(case, vt, netlist, ports, glitch, 0.0)
    quiet = simulate(folder, tag + "_quiet", text)
    text, after = deck(case, vt, netlist, ports, glitch, VDD)
    if not moved(simulate(folder, tag + "_full", text), quiet, after):
        raise RuntimeError(f"{tag}: a full-swing glitch does not move {case[2]}, so the pin is not sensitized")

    # bisect the glitch's height
    low, high = 0.0, VDD
    for step in range(8):
        middle = (low + high) / 2
        text, after = deck(case, vt, netlist, ports, glitch, middle)
        if moved(simulate(folder, f"{tag}_{step}", text), quiet, after):
            high = middle
        else:
            low = middle
    return low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    folder = os.path.join(os.path.dirname(os.path.abspath(args.out)), "decks")
    os.makedirs(folder, exist_ok=True)
    global MODELS
    MODELS = os.path.join(args.kit, "models/ngspice/7nm_FF.pm")
    osdi = os.path.join(args.kit, "models/osdi/bsimcmg.osdi")
    for path in (MODELS, osdi):
        if not os.path.isfile(path):
            print(f"threshold: FAIL missing {path}")
            return 1
    with open(os.path.join(folder, ".spiceinit"), "w") as stream:
        stream.write(f"osdi {osdi}\n")
    blocks = {}
    for vt in SUFFIX:
        path = os.path.join(args.kit, f"netlist/asap7sc7p5t_28_{vt}.sp")
        if not os.path.isfile(path):
            print(f"threshold: FAIL missing {path}")
            return 1
        blocks.update(read_subckts(path))
    say(f"{len(CASES)} pins of {len({case[0] for case in CASES})} cells, L and SL, at FF {VDD} V {TEMPERATURE} C, "
        f"decks in {folder}")

    # A high glitch rises from a quiet 0 and a low glitch falls from a quiet
    # 1. The asynchronous set and reset pins are quiet at 1 in operation,
    # so they take a low glitch alone.
    jobs = [(case, vt, glitch) for case in CASES for vt in SUFFIX
            for glitch in (("low",) if case[3] == "async" else ("high", "low"))]
    rows = []
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(threshold, case, vt, glitch, blocks, folder): (case, vt, glitch)
                   for case, vt, glitch in jobs}
        for future in concurrent.futures.as_completed(futures):
            case, vt, glitch = futures[future]
            try:
                value = future.result()
            except Exception as error:
                print(f"threshold: error: {error}")
                failed += 1
                continue
            rows.append((case[0], vt, case[1], case[3], glitch, value))
            say(f"{case[0]}_{SUFFIX[vt]} {case[1]} {glitch} glitch: {value:.3f} V")
    if failed:
        print(f"threshold: FAIL {failed} of {len(jobs)} simulations gave no threshold")
        return 1
    with open(args.out, "w") as stream:
        stream.write("cell\tvt\tpin\tmethod\tglitch\tthreshold_v\n")
        for row in sorted(rows):
            stream.write("\t".join(row[:5]) + f"\t{row[5]:.4f}\n")
    for glitch in ("high", "low"):
        worst = min((row for row in rows if row[4] == glitch), key=lambda row: row[5])
        say(f"lowest {glitch} glitch threshold {worst[5]:.3f} V at {worst[0]}_{SUFFIX[worst[1]]} {worst[2]}")
    say(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
