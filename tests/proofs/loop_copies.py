#!/usr/bin/env python3
# Loop state copies for the mutant proof

import argparse
from pathlib import Path


def say(text):
    print(f"proof: {text}", flush=True)


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"proof: FAIL {what}: expected once in the RTL, found {count} times")
    return text.replace(old, new)


STATE_PORTS = """\
  input  logic iss_acc,
  output logic [87:0] state_speculative,
  output logic [87:0] state_committed,
  output logic [4*88-1:0] state_recorded,
  output logic [4*88-1:0] state_history,
  output logic [3:0] state_recorded_current,
  output logic [1:0] state_ack_tag
);
"""

STATE_ASSIGNS = """\
  assign state_speculative = speculative;
  assign state_committed = committed;
  assign state_recorded = {recorded[3], recorded[2], recorded[1], recorded[0]};
  assign state_history = {history[3], history[2], history[1], history[0]};
  assign state_recorded_current = recorded_current;
  assign state_ack_tag = ack_tag;

endmodule
"""

RESET_LINE = "    if (!rst_n || clear) begin\n      speculative <= '0;\n"

# copy, module name and reset value of speculative
COPIES = [
    ("loop_original.sv", "loop_original", None),
    ("loop_mutant.sv", "loop_mutant", "88'h8000"),
    ("loop_mutant_reset.sv", "loop_mutant", "rst_n ? 88'h0 : 88'h8000"),
    ("loop_count_bit.sv", "loop_mutant", "88'h2"),
]


def gate_to_enable(text, load, clock, data):
    # The wrapper's cell latches the enable while clk is low and ANDs it with
    # clk, so with scan_en at 0 and an enable that settles within the cycle the
    # gated register loads at exactly the clk edges where the enable is high.
    # The proof steps every register on each clk edge and has no model of the
    # latch or of a second clock, so the gate is written as a load enable on the
    # same condition.
    gate = (f"    ifu_clock_gate u_clock_gate (\n"
            f"      .clk(clk),\n"
            f"      .enable({load}),\n"
            f"      .scan_en(scan_en),\n"
            f"      .gated_clk({clock})\n"
            f"    );\n\n")
    text = replace_once(text, gate, "", f"clock gate on {clock}")
    gated = f"    always_ff @(posedge {clock}) begin\n      entry <= {data};\n    end\n"
    enabled = (f"    always_ff @(posedge clk) begin\n      if ({load}) begin\n"
               f"        entry <= {data};\n      end\n    end\n")
    return replace_once(text, gated, enabled, f"register on {clock}")


def make_copy(source, module, reset_value):
    text = replace_once(source, "module ifu_loop_state\n", f"module {module}\n", "module name")
    text = replace_once(text, "  input  logic iss_acc\n);\n", STATE_PORTS, "last port")
    text = gate_to_enable(text, "record_load[i]", "record_clk[i]", "after")
    text = gate_to_enable(text, "history_load[i]", "history_clk[i]", "acked")
    if not text.endswith("\nendmodule\n"):
        raise SystemExit("proof: FAIL the RTL does not end with endmodule")
    text = text[:-len("endmodule\n")] + STATE_ASSIGNS

    # apply the mutation as the sed change does, on the single reset line
    if reset_value is not None:
        replace_once(text, "speculative <= '0;", "", "reset of speculative")
        text = replace_once(text, RESET_LINE, RESET_LINE.replace("'0", reset_value),
                            "reset of speculative under rst_n and clear")

    for left in ("ifu_clock_gate", "posedge record_clk", "posedge history_clk"):
        if left in text:
            raise SystemExit(f"proof: FAIL {left} left in {module}")
    return text


def main():
    parser = argparse.ArgumentParser(description="write the loop state copies of the mutant proof")
    parser.add_argument("source")
    parser.add_argument("folder")
    args = parser.parse_args()

    # make every copy before writing any
    source = Path(args.source).read_text()
    texts = [make_copy(source, module, reset_value) for _, module, reset_value in COPIES]

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for (name, _, reset_value), text in zip(COPIES, texts):
        (folder / name).write_text(text)
        say(f"wrote {folder / name}, reset value {reset_value or 0}")


if __name__ == "__main__":
    main()
