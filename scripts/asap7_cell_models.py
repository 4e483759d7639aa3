#!/usr/bin/env python3
# ASAP7 cell models for every threshold flavour

import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")

# Flops and latches for Verilator, which turns the kit's sequential UDP tables into
# blocking updates. A flop could then see the new value of the flop ahead of it in
# the same clock edge, so a synchroniser or shift register loses a stage.
FLOP = """module {name} ({out}, {inputs});
  output reg {out};
  input {inputs};

  always @({edge} CLK) {out} <= {value};
endmodule
"""

LATCH = """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;

  always_latch if ({open}) Q <= D;
endmodule
"""

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always_latch if (!CLK) enabled <= ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""

# Set wins over reset, as in the kit's table. Releasing set while reset is still
# low leaves QN low until the next clock or reset edge.
SET_RESET_FLOP = """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
"""


def behavioural(name):
    """A non-blocking model of one kit sequential cell, or None if the name is unknown."""
    base = name.split("_ASAP7_75t_")[0]
    kind = re.match(r"(DFFHQN|DFFLQN|DFFHQ|DFFLQ|SDFH|SDFL|DHL|DLL|ICG|DFFASRHQN)x", base)
    if not kind:
        return None
    kind = kind.group(1)
    edge = "negedge" if kind in ("DFFLQN", "DFFLQ", "SDFL") else "posedge"
    if kind in ("DFFHQN", "DFFLQN"):
        return FLOP.format(name=name, out="QN", inputs="D, CLK", edge=edge, value="~D")
    if kind in ("DFFHQ", "DFFLQ"):
        return FLOP.format(name=name, out="Q", inputs="D, CLK", edge=edge, value="D")
    if kind in ("SDFH", "SDFL"):
        return FLOP.format(name=name, out="QN", inputs="D, SE, SI, CLK", edge=edge, value="~(SE ? SI : D)")
    if kind == "DHL":
        return LATCH.format(name=name, open="CLK")
    if kind == "DLL":
        return LATCH.format(name=name, open="!CLK")
    if kind == "ICG":
        return CLOCK_GATE.format(name=name)
    return SET_RESET_FLOP.format(name=name)


def replace_sequentials(text):
    """Swap every module that instantiates a UDP for its non-blocking model."""
    unknown = []

    def swap(match):
        if not re.search(r"^\s*altos_\w+\s*\(", match.group(0), flags=re.M):
            return match.group(0)
        model = behavioural(match.group(1))
        if model is None:
            unknown.append(match.group(1))
            return match.group(0)
        return model

    text, count = re.subn(r"^module\s+(\w+)\b.*?^endmodule\b", swap, text, flags=re.S | re.M)
    return text, count, unknown


def main():
    parser = argparse.ArgumentParser(description="Write the kit's cell models once for each flavour")
    parser.add_argument("output", help="Verilog file to write (a run-time copy under build/)")
    parser.add_argument("--verilator", action="store_true",
                        help="replace the UDP-based flops, latches and clock gates with non-blocking models")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("asap7_cell_models: FLOW_HOME is not set", file=sys.stderr)
        return 2
    model_dir = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) != 5:
        print(f"asap7_cell_models: expected 5 model files in {model_dir}, found {len(sources)}", file=sys.stderr)
        return 2

    # Split primitives from modules, since every kit file repeats the same primitives
    primitives = {}
    modules = []
    for path in sources:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive\s+\w+.*?^endprimitive", "", text, flags=re.S | re.M)
        modules.append(text)
    body = "\n".join(modules)
    physical = "\n".join(f"module {name}_ASAP7_75t_R;\nendmodule" for name in
                         ["TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5"] +
                         [f"DECAPx{size}" for size in (1, 2, "2b", 4, 6, 10)])

    # Swap the sequential cells for Verilator and drop the now unused UDPs
    note = "kit UDPs"
    if args.verilator:
        body, count, unknown = replace_sequentials(body)
        if unknown:
            print(f"asap7_cell_models: no non-blocking model for {' '.join(unknown)}", file=sys.stderr)
            return 2
        if re.search(r"^\s*altos_\w+\s*\(", body, flags=re.M):
            print("asap7_cell_models: a kit UDP is still instantiated after the swap", file=sys.stderr)
            return 2
        swapped = len(re.findall(r"\balways(_latch)? ", body))
        primitives = {}
        note = f"{swapped} sequential cells as non-blocking models"

    with open(args.output, "w") as out:
        out.write("// generated by scripts/asap7_cell_models.py from the kit's RVT models\n")
        out.write("\n".join(primitives.values()) + "\n")
        for flavour in FLAVOURS:
            renamed = re.sub(r"(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", body + "\n" + physical)
            out.write(f"\n// flavour {flavour}\n{renamed}\n")
    print(f"asap7_cell_models: wrote {args.output} ({len(primitives)} primitives, {note}, "
          f"flavours {' '.join(FLAVOURS)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
