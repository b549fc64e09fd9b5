#!/usr/bin/env python3
# =============================================================================
# equivalence_job.py : eqcheck job file and netlist copy
# =============================================================================
"""Copy a netlist beside the reference without the removed output ports, copy
the synthesis stages as hints, and write the eqcheck job file.

The ports that the reference lost (scan_out) become plain wires in the copy,
so their drivers stay and nothing else changes."""

import argparse
import os
import re
import shutil


def strip_ports(text, top, ports):
    """Turn output ports of the top module into wires."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"equivalence_job: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"equivalence_job: ports {missing} not in module {top}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
        if count != 1:
            raise SystemExit(f"equivalence_job: no output declaration of {port}")
    return text


def real(path):
    return os.path.realpath(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--hints", default="")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--remove-ports", default="")
    parser.add_argument("--constants", default="")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    folder = real(args.folder)
    inputs = os.path.join(folder, "in")
    with open(args.netlist) as handle:
        text = handle.read()
    ports = args.remove_ports.split()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(strip_ports(text, args.top, ports) if ports else text)

    hints = []
    if args.hints and os.path.isdir(args.hints):
        shutil.copytree(real(args.hints), os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    constants = dict(item.split("=") for item in args.constants.split() if item)
    libs = [real(lib) for lib in args.libs.split()]
    clocks = args.clocks.split()

    def listing(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {listing(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listing(clocks)}",
        "control_rule: off",
        "report_json: 'report.json'",
        "log_file: 'eqcheck_detail.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    if hints:
        lines.append(f"hints: {listing(hints)}")
    with open(os.path.join(folder, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
