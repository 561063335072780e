#!/usr/bin/env python3
# ============================================================================
# cell_models.py  Two-state ASAP7 cell models for Verilator
# ============================================================================

import argparse
import os
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

# Cells without function in the netlist
EMPTY_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")

# ----------------------------------------------------------------------------
# State elements
# ----------------------------------------------------------------------------
# The kit's tables give unknown outputs, which a two-state simulator cannot
# hold. Each one is replaced by a module whose state is public, so that the
# harness can set every state element at time zero and read it back later.
# Per-instance processes that call the harness would make Verilator's timing
# pass take hours on the top.
STATE_MODULES = """\
module shift_dff (output logic q, input logic clk, input logic d);
  logic state /*verilator public_flat_rw*/;
  always @(posedge clk) state <= d;
  assign q = state;
endmodule

module shift_dff_sr0 (output logic q, input logic clk, input logic d, input logic s, input logic r);
  logic state /*verilator public_flat_rw*/;

  // A set or reset already active at time zero gives no edge, so the output
  // follows it by level, and the first clock edge under it clears the state.
  always @(posedge clk or posedge s or posedge r) begin
    if (r) begin
      state <= 1'b0;
    end else if (s) begin
      state <= 1'b1;
    end else begin
      state <= d;
    end
  end
  assign q = r ? 1'b0 : (s ? 1'b1 : state);
endmodule

module shift_latch (output logic q, input logic enable, input logic d);
  logic state /*verilator public_flat_rw*/;
  always_latch begin
    if (enable) begin
      state = d;
    end
  end
  assign q = state;
endmodule
"""

# Kit primitive: (replacement module, positions of the kept ports)
STATE_PRIMITIVES = {
    "altos_dff":      ("shift_dff",     (0, 2, 3)),
    "altos_dff_sr_0": ("shift_dff_sr0", (0, 2, 3, 4, 5)),
    "altos_latch":    ("shift_latch",   (0, 2, 3)),
}
ERROR_PRIMITIVES = ("altos_dff_err", "altos_dff_sr_err")


def convert(body):
    # Timing section goes, and the pins drive the delayed copies that its
    # timing checks would have driven
    body = body.split("// Timing")[0]
    pins = [pin.strip() for pin in re.match(r"\s*\(([^)]*)\)", body).group(1).split(",")]
    body += "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in pins if f"delayed_{pin}" in body)

    def replace(match):
        indent, name, ports = match.group(1), match.group(2), match.group(3)
        if name in ERROR_PRIMITIVES:
            return ""
        if name not in STATE_PRIMITIVES:
            return match.group(0)
        module, kept = STATE_PRIMITIVES[name]
        items = [item.strip() for item in ports.split(",")]
        return f"{indent}{module} u_state ({', '.join(items[i] for i in kept)});"

    converted = re.sub(r"^(\s*)(altos_\w+)\s*\(([^;]*)\);", replace, body, flags=re.M)
    if re.search(r"^\s*altos_", converted, re.M):
        raise ValueError("unknown kit primitive left in a cell model")
    return converted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+", help="netlists and sources whose kit cells need models")
    arguments = parser.parse_args()

    # Cells that the netlists use
    used = set()
    for netlist in arguments.netlists:
        with open(netlist) as handle:
            for line in handle:
                match = re.match(r"\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", line)
                if match:
                    used.add(match.group(1))

    # Kit models by base name
    models = {}
    for name in MODEL_FILES:
        path = os.path.join(arguments.kit, name)
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.S | re.M):
            models[match.group(1)] = match.group(2)

    written = []
    missing = []
    output = [STATE_MODULES]
    for cell in sorted(used):
        base = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell).group(1)
        if base in EMPTY_CELLS:
            output.append(f"module {cell};\nendmodule\n")
        elif base in models:
            output.append(f"module {cell}{convert(models[base])}endmodule\n")
        else:
            missing.append(cell)
            continue
        written.append(cell)

    if missing:
        print(f"FAIL no kit model for {' '.join(missing)}")
        return 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"cell models: {len(written)} cells from {len(arguments.netlists)} files")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL cell models: {error}")
        sys.exit(1)
