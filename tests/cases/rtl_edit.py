#!/usr/bin/env python3
# Bad RTL copies for the testbench

import argparse
import re
from pathlib import Path


def say(text):
    print(f"case: {text}", flush=True)


def delay_register(text, name, cycles):
    # load the register's value into a new one and pass it on through a chain of registers
    early = f"{name}_early"
    loads = re.findall(rf"^(\s*){name}\s*<=", text, re.M)
    if not loads:
        raise SystemExit(f"case: FAIL no assignment to {name}")
    text = re.sub(rf"^(\s*){name}(\s*<=)", rf"\1{early}\2", text, flags=re.M)

    declaration = re.search(rf"^\s*output\s+logic\s+(\[[^\]]*\])\s+{name}\s*,?\s*$", text, re.M)
    if not declaration:
        raise SystemExit(f"case: FAIL no output declaration of {name}")
    width = declaration.group(1)

    first = re.search(r"^  logic ", text, re.M)
    if not first:
        raise SystemExit("case: FAIL no logic declaration in the module body")
    declarations = f"  logic {width} {early};\n  logic {width} {name}_stage [{cycles}];\n"
    text = text[:first.start()] + declarations + text[first.start():]

    chain = [f"  // {name} {cycles} cycles late", "  always_ff @(posedge clk) begin",
             f"    {name}_stage[0] <= {early};"]
    for stage in range(1, cycles):
        chain.append(f"    {name}_stage[{stage}] <= {name}_stage[{stage - 1}];")
    chain += ["  end", f"  assign {name} = {name}_stage[{cycles - 1}];", ""]

    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(chain) + "\n" + text[end:]
    say(f"{name} delayed by {cycles} registers, {len(loads)} assignments moved to {early}")
    return text


def main():
    parser = argparse.ArgumentParser(description="edit a copy of an RTL file")
    parser.add_argument("command", choices=["delay-register"])
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--name", required=True)
    parser.add_argument("--cycles", type=int, default=1)
    args = parser.parse_args()
    if args.cycles < 1:
        raise SystemExit("case: FAIL the delay must be at least one cycle")

    text = Path(args.source).read_text()
    text = delay_register(text, args.name, args.cycles)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
