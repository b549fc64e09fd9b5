#!/usr/bin/env python3
# =============================================================================
# cell_models.py : simulation models of kit cells from Liberty
# =============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

# Physical cells have no function and no Liberty view, so they get an empty
# module. Every other master must have a model.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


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

    physical = [name for name in missing if PHYSICAL.match(name)]
    unknown = [name for name in missing if not PHYSICAL.match(name)]
    if unknown:
        sys.exit("cell_models: FAIL no model for " + " ".join(unknown))

    # Activity is read from the netlists' nets, so the cells' own signals
    # are left out of any dump.
    Path(args.output).write_text("/* verilator tracing_off */\n" + Path(args.output).read_text())
    with open(args.output, "a") as output:
        output.write("\n// physical cells, no function\n")
        for name in physical:
            output.write(f"module {name};\nendmodule\n")
    print(f"cell_models: {len(modelled)} cells from Liberty, {len(physical)} physical cells")


if __name__ == "__main__":
    main()
