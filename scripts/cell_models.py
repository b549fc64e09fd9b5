#!/usr/bin/env python3
# =============================================================================
# cell_models.py : simulation models of kit cells from Liberty
# =============================================================================

import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

# Physical cells have no function and no Liberty view, so they get an empty
# module. Every other master must have a model.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
    input CLK, ENA, SE;
    output GCLK;
    reg enable_latched;
    always @(CLK or ENA or SE)
        if (!CLK) enable_latched = ENA | SE;
    assign GCLK = CLK & enable_latched;
endmodule
"""


def gate_kind(libs, name):
    # the integrated clock gate class of a cell, from its Liberty
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as text:
            inside = False
            for line in text:
                if re.match(r"\s*cell\s*\(\s*" + re.escape(name) + r"\s*\)", line):
                    inside = True
                elif inside:
                    found = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)", line)
                    if found:
                        return found.group(1)
                    if re.match(r"\s*cell\s*\(", line):
                        break
    return None


def masters_of(netlist):
    text = Path(netlist).read_text()
    modules = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    used = {found.group(1) for found in INSTANCE.finditer(text)}
    return used - modules - {"module"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--extra", nargs="*", default=[], help="hand-written models of other masters")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in args.libs + args.netlists + args.extra:
        if not Path(path).is_file():
            sys.exit(f"cell_models: FAIL missing input {path}")

    # -------------------------------------------------------------------------
    # Functions of every cell in the libraries
    # -------------------------------------------------------------------------
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in args.libs)
    script += f" write_verilog -noattr {args.output}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cell_models: FAIL yosys could not read the libraries\n{result.stderr[-2000:]}")

    # -------------------------------------------------------------------------
    # Masters without a model
    # -------------------------------------------------------------------------
    text = Path(args.output).read_text()
    modelled = set(re.findall(r"^module\s+(\w+)", text, re.M))
    for extra in args.extra:
        modelled |= set(re.findall(r"^\s*module\s+(\w+)", Path(extra).read_text(), re.M))

    used = set()
    for netlist in args.netlists:
        used |= masters_of(netlist)
    netlist_modules = set()
    for netlist in args.netlists:
        netlist_modules |= set(re.findall(r"^\s*module\s+(\w+)", Path(netlist).read_text(), re.M))
    missing = sorted(used - modelled - netlist_modules)

    # Liberty gives a clock gate as a state table, which yosys leaves out. The
    # kit's gates latch ENA or SE while CLK is low.
    gates = [name for name in missing if name.startswith("ICG")]
    for name in gates:
        kind = gate_kind(args.libs, name)
        if kind != "latch_posedge_precontrol":
            sys.exit(f"cell_models: FAIL {name} is a clock gate of kind {kind}, which has no model here")
    physical = [name for name in missing if PHYSICAL.match(name)]
    unknown = [name for name in missing if not PHYSICAL.match(name) and name not in gates]
    if unknown:
        sys.exit("cell_models: FAIL no model for " + " ".join(unknown))

    # Activity is read from the netlists' nets, so the cells' own signals
    # are left out of any dump.
    Path(args.output).write_text("/* verilator tracing_off */\n" + Path(args.output).read_text())
    with open(args.output, "a") as output:
        output.write("\n// clock gates\n")
        for name in gates:
            output.write(GATE_MODEL.format(name=name))
        output.write("\n// physical cells, no function\n")
        for name in physical:
            output.write(f"module {name};\nendmodule\n")
    print(f"cell_models: {len(modelled)} cells from Liberty, {len(gates)} clock gates, {len(physical)} physical cells")


if __name__ == "__main__":
    main()
