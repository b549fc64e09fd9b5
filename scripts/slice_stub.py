#!/usr/bin/env python3
# =============================================================================
# slice_stub.py : black-box bgs_slice with one register a chain
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

MODULE = "bgs_slice"
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*;")


def fail(message):
    sys.exit(f"slice_stub: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="slice netlist that gives the ports")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        fail(f"missing input {args.netlist}")

    # -------------------------------------------------------------------------
    # Port declarations of the slice module
    # -------------------------------------------------------------------------
    ports = []
    inside = False
    with open(args.netlist) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"^\s*module\s+{MODULE}\b", line) is not None
                continue
            found = DECLARATION.match(line)
            if found:
                direction, _, high, low, name = found.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports.append((direction, name, found.group(2) or "", width))
            elif re.match(r"^\s*(wire|reg|endmodule)\b", line) or re.match(r"^\s*\w+\s+\\?\S+\s*\(", line):
                break
    names = {name: (direction, width) for direction, name, _, width in ports}
    for name, direction in (("scan_clk", "input"), ("scan_in", "input"), ("scan_out", "output")):
        if names.get(name, ("", 0))[0] != direction:
            fail(f"{args.netlist}: {MODULE} has no {direction} {name}")
    if names["scan_in"][1] != names["scan_out"][1]:
        fail(f"{args.netlist}: scan_in and scan_out of {MODULE} differ in width")

    # -------------------------------------------------------------------------
    # Stub
    # -------------------------------------------------------------------------
    # Chain j is one register from scan_in[j] to scan_out[j] on scan_clk, so
    # the top's own part of every slice chain is shifted through. Every other
    # output is held at zero.
    chains = names["scan_in"][1]
    lines = [f"// Written by slice_stub.py from {args.netlist}",
             f"module {MODULE} ({', '.join(name for _, name, _, _ in ports)});"]
    for direction, name, bounds, _ in ports:
        lines.append(f"    {direction} {bounds}{name};")
    lines.append(f"    reg [{chains - 1}:0] scan_stub;")
    lines.append("    always @(posedge scan_clk) scan_stub <= scan_in;")
    lines.append("    assign scan_out = scan_stub;")
    for direction, name, _, width in ports:
        if direction == "output" and name != "scan_out":
            lines.append(f"    assign {name} = {width}'d0;")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"slice_stub: {len(ports)} ports, {chains} chains of one register")


if __name__ == "__main__":
    main()
