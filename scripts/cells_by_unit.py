#!/usr/bin/env python3
# =============================================================================
# cells_by_unit.py : cell counts of a flat netlist by unit
# =============================================================================
"""Count the cells of a flat netlist by the unit that their names start with.

Synthesis writes every cell under the path of the module that it belongs to,
so the first instance name in a path that starts with u_ names the unit.
Cells with no such name are the level's own boundary registers and control.

Usage: cells_by_unit.py NETLIST.v
"""

import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(\s*$")


def path_parts(name):
    """Split a hierarchical name at the dots that lie outside brackets."""
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def unit_of(name):
    for part in path_parts(name.lstrip("\\"))[:-1]:
        if part.startswith("u_"):
            return part
    return "(boundary and control)"


def kind_of(cell):
    if cell.startswith(("DFF", "SDF")):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith("fakeram"):
        return "macros"
    return "logic"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    counts = defaultdict(Counter)
    flavours = Counter()
    in_module = False
    with open(sys.argv[1]) as handle:
        for line in handle:
            if line.startswith("module "):
                in_module = True
                continue
            if not in_module:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            cell, name = match.groups()
            unit = unit_of(name)
            counts[unit][kind_of(cell)] += 1
            counts[unit]["cells"] += 1
            flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
            if flavour:
                flavours[flavour.group(1)] += 1
    if not counts:
        raise SystemExit(f"cells_by_unit: no cells found in {sys.argv[1]}")

    columns = ["cells", "registers", "logic", "clock gates", "macros"]
    print(f"{'unit':<26}" + "".join(f"{column:>12}" for column in columns))
    total = Counter()
    for unit in sorted(counts, key=lambda unit: -counts[unit]["cells"]):
        total.update(counts[unit])
        print(f"{unit:<26}" + "".join(f"{counts[unit][column]:>12}" for column in columns))
    print(f"{'total':<26}" + "".join(f"{total[column]:>12}" for column in columns))
    standard = sum(flavours.values())
    if standard:
        print("threshold flavours: " + ", ".join(
            f"{name}VT {flavours[name]} ({100.0 * flavours[name] / standard:.1f}%)" for name in ("R", "L", "SL")))


if __name__ == "__main__":
    main()
