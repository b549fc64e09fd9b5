#!/usr/bin/env python3
# =============================================================================
# cells_by_unit.py : cells and flops of a flat netlist by unit
# =============================================================================
"""Count the cells and flops of a flat netlist by unit.

A cell belongs to the unit of the first instance name in its path that starts
with u_. Cells that synthesis named after its own nets (_123_) are given the
unit of the nearest named cell through the netlist's nets. Cells that the
layout added are counted by the prefix of their name, and fill, tap and end
cells are listed apart from the placed cells.

Usage: cells_by_unit.py NETLIST [--synthesis NETLIST] [--rst --run NAME]
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# =============================================================================
# Planned estimates by unit
# =============================================================================
# Each row names the units that it counts. OWN_LOGIC takes the level's own
# cells and every unit that no other row names.
OWN_LOGIC = "(own)"

PLANNED = {
    "bgs_top": [
        ("``bank_scheduler``",                        ["u_bank_scheduler"],                   4500),
        ("``tap_generator``",                         ["u_tap_generator"],                    3000),
        ("``fill_router``, ``group_scoreboard``",     ["u_fill_router", "u_group_scoreboard"], 2500),
        ("``prior_sampler``",                         ["u_prior_sampler"],                    1500),
        ("``output_assembler``",                      ["u_output_assembler"],                 1500),
        ("``raster_walker``, ``offset_queue``",       ["u_raster_walker", "u_offset_queue"],  1600),
        ("``ring_node``, ``top_config``",             ["u_ring_node", "u_top_config"],        1000),
        ("reset, clocks, test, broadcast registers",  [OWN_LOGIC],                            400),
    ],
    "bgs_slice": [
        ("``mac_lane`` (28)",                         ["u_mac_lane"],                         7000),
        ("``slot_accumulator``",                      ["u_slot_accumulator"],                 5000),
        ("``prior_gate``",                            ["u_prior_gate"],                       5000),
        ("``tap_crossbar``",                          ["u_tap_crossbar"],                     2500),
        ("``bank_array``",                            ["u_bank_array"],                       2000),
        ("``ring_node``, ``slice_config``",           ["u_ring_node", "u_config"],            1500),
        ("boundary registers and control",            [OWN_LOGIC],                            2000),
    ],
}

# =============================================================================
# Cells that the layout adds, by name
# =============================================================================
# Placed cells, each kind a row of its own
LAYOUT_ROWS = [
    ("clock tree",          re.compile(r"^(clkbuf_|clkload\d|clkinv|delaybuf\d|slice_clock_delay\d|(clk|ring_clk|scan_clk)_port_buffer$)")),
    ("hold buffers",        re.compile(r"^hold\d+$")),
    ("timing repair",       re.compile(r"^(rebuffer|remap|split|clone|gate_clone)\d+$")),
    ("slew and load repair", re.compile(r"^(load_slew|max_cap|max_length|wire|fanout)\d+$")),
    ("port buffers",        re.compile(r"^(input|output)\d+$")),
]

# Cells that are not counted as placed cells
PHYSICAL_ROWS = [
    ("tap cells",           re.compile(r"^TAP_")),
    ("end caps",            re.compile(r"^PHY_EDGE_ROW_")),
    ("fill cells",          re.compile(r"^FILLER_")),
]

UNNAMED = re.compile(r"^_\d+_$")
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
MACRO_CELL = re.compile(r"^(fakeram|fakeregfile|bgs_slice)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}

UNIT_ROW = "unit"
UNATTRIBUTED = "synthesized logic without a unit"

# Nets with more pins than this (clocks, resets, scan enable) are not followed
# when unnamed cells are given a unit.
WIDE_NET = 64


class NetlistError(Exception):
    pass


# =============================================================================
# Netlist reading
# =============================================================================
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[^;\\/]+|;|/|\\", re.S)
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
NET = re.compile(r"\\\S+|[^{},\s]+")
DECLARATION = re.compile(r"^(input|output|inout|wire|tri|supply0|supply1|assign)\b")


def statements(text):
    """Yield the statements of a netlist with the line that each starts on."""
    current, line, start = [], 1, 1
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            line += token.count("\n")
            continue
        if not "".join(current).strip() and token.strip():
            start = line + token[:len(token) - len(token.lstrip())].count("\n")
        line += token.count("\n")
        if token == ";":
            yield start, "".join(current).strip()
            current = []
        else:
            current.append(token)
    rest = "".join(current).strip()
    if rest and rest != "endmodule":
        raise NetlistError(f"line {start}: the netlist ends inside a statement")
    if rest:
        yield start, rest


def read_netlist(path):
    """Return the module name and its instances: (cell, name, {pin: [net]})."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read {path}: {error}")

    module, instances, ended = None, [], False
    try:
        netlist = list(statements(text))
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}")
    for line, statement in netlist:
        if statement.startswith("module "):
            if module is not None:
                raise NetlistError(f"{path}:{line}: second module; the netlist must be flat")
            module = statement.split()[1].split("(")[0]
            continue
        if module is None:
            raise NetlistError(f"{path}:{line}: statement before any module")
        if statement.startswith("endmodule"):
            ended = True
            rest = statement[len("endmodule"):].strip()
            if rest:
                raise NetlistError(f"{path}:{line}: second module; the netlist must be flat")
            continue
        if DECLARATION.match(statement):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed statement '{statement[:60]}'")
        cell, name, pins = match.groups()
        connections = {pin: NET.findall(nets) for pin, nets in PIN.findall(pins)}
        instances.append((cell, name.lstrip("\\").strip(), connections))
    if module is None:
        raise NetlistError(f"{path}: no module")
    if not ended:
        raise NetlistError(f"{path}: module {module} has no endmodule")
    if not instances:
        raise NetlistError(f"{path}: module {module} holds no cells")
    return module, instances


# =============================================================================
# Units
# =============================================================================
def path_parts(name):
    """Split a hierarchical name at the dots and slashes outside brackets."""
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char in "./" and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def unit_of(name):
    for part in path_parts(name)[:-1]:
        if part.startswith("u_"):
            return part
    return None


def classify(cell, name):
    """Return (row kind, row name) of one instance."""
    for row, pattern in PHYSICAL_ROWS:
        if pattern.match(name):
            return "physical", row
    if MACRO_CELL.match(cell):
        return "macro", unit_of(name) or OWN_LOGIC
    for row, pattern in LAYOUT_ROWS:
        if pattern.match(name):
            return "layout", row
    if UNNAMED.match(name):
        return "unnamed", None
    return UNIT_ROW, unit_of(name) or OWN_LOGIC


def attribute_unnamed(instances, kinds):
    """Give each unnamed cell the unit of the nearest named cell.

    The search spreads from every named cell over nets of at most WIDE_NET
    pins, through unnamed and layout cells alike, one cell a step. A cell
    reached from several units in the same step takes the unit that most of
    its reached neighbours hold, and the first by name on a tie.
    """
    net_members = defaultdict(list)
    for index, (_, _, connections) in enumerate(instances):
        for net in {net for nets in connections.values() for net in nets}:
            net_members[net].append(index)
    neighbours = defaultdict(set)
    for members in net_members.values():
        if 1 < len(members) <= WIDE_NET:
            for index in members:
                neighbours[index].update(members)

    label = {}
    frontier = []
    for index, (kind, row) in enumerate(kinds):
        if kind == UNIT_ROW:
            label[index] = row
            frontier.append(index)
    while frontier:
        votes = defaultdict(Counter)
        for index in frontier:
            for other in neighbours[index]:
                if other not in label and kinds[other][0] in ("unnamed", "layout"):
                    votes[other][label[index]] += 1
        frontier = []
        for other, counter in votes.items():
            best = max(counter.values())
            label[other] = min(unit for unit, count in counter.items() if count == best)
            frontier.append(other)
    return {index: label.get(index) for index, (kind, _) in enumerate(kinds) if kind == "unnamed"}


# =============================================================================
# Counting
# =============================================================================
def count(path):
    """Return the module name and a table {row: Counter} of one netlist."""
    module, instances = read_netlist(path)
    kinds = [classify(cell, name) for cell, name, _ in instances]
    if not any(kind == UNIT_ROW and row != OWN_LOGIC for kind, row in kinds):
        raise NetlistError(f"{path}: no cell carries a unit name (u_...), so nothing can be counted by unit")
    attributed = attribute_unnamed(instances, kinds)

    rows = defaultdict(Counter)
    for index, ((cell, _, _), (kind, row)) in enumerate(zip(instances, kinds)):
        if kind == "unnamed":
            row = attributed[index] or UNATTRIBUTED
            rows[row]["by nets"] += 1
            kind = UNIT_ROW
        if kind == "macro":
            rows[row]["macros"] += 1
            continue
        rows[row]["cells"] += 1
        rows[row]["flops"] += bool(FLOP_CELL.match(cell))
        rows[row]["clock gates"] += cell.startswith("ICG")

    total = sum(counter["cells"] + counter["macros"] for counter in rows.values())
    if total != len(instances):
        raise NetlistError(f"{path}: {total} cells counted in rows against {len(instances)} in the netlist")
    return module, rows


def order(rows):
    units = sorted((row for row in rows if row.startswith("u_")), key=lambda row: -rows[row]["cells"])
    layout = [row for row, _ in LAYOUT_ROWS if row in rows]
    physical = [row for row, _ in PHYSICAL_ROWS if row in rows]
    rest = [row for row in (OWN_LOGIC, UNATTRIBUTED) if row in rows]
    return units + rest + layout, physical


def label(row):
    return {OWN_LOGIC: "(level's own cells)"}.get(row, row)


def text_report(path, module, rows, synthesis_rows):
    placed, physical = order(rows)
    columns = ["cells", "flops", "by nets", "clock gates", "macros"]
    heading = f"{'row':<34}" + "".join(f"{column:>12}" for column in columns)
    if synthesis_rows is not None:
        heading += f"{'synthesis':>12}"
    print(f"{module} in {path}")
    print(heading)
    total = Counter()
    for row in placed:
        total.update(rows[row])
        line = f"{label(row):<34}" + "".join(f"{rows[row][column]:>12}" for column in columns)
        if synthesis_rows is not None:
            line += f"{synthesis_rows.get(row, Counter())['cells']:>12}"
        print(line)
    line = f"{'cells without fill, taps, end caps':<34}" + "".join(f"{total[column]:>12}" for column in columns)
    if synthesis_rows is not None:
        line += f"{sum(counter['cells'] for counter in synthesis_rows.values()):>12}"
    print(line)
    for row in physical:
        print(f"{label(row):<34}" + "".join(f"{rows[row][column]:>12}" for column in columns))


# =============================================================================
# Table of the plan's rows, in reStructuredText
# =============================================================================
def plan_rows(module, rows):
    """Return [(label, planned, cells, flops)] for the plan's unit rows."""
    if module not in PLANNED:
        raise NetlistError(f"no planned estimates for module {module}")
    named = {unit for _, units, _ in PLANNED[module] for unit in units}
    placed, _ = order(rows)
    layout_names = {row for row, _ in LAYOUT_ROWS}
    result = []
    for title, units, planned in PLANNED[module]:
        members = [row for row in placed if row in units
                   or (OWN_LOGIC in units and row not in named and row not in layout_names and row != UNATTRIBUTED)]
        result.append((title, planned,
                       sum(rows[row]["cells"] for row in members),
                       sum(rows[row]["flops"] for row in members)))
    return result


def rst_report(module, rows, synthesis_rows, run):
    placed, physical = order(rows)
    lines = []
    for title, planned, cells, flops in plan_rows(module, rows):
        lines.append([title, f"{planned:,}", cells, flops, f"{100.0 * (cells - planned) / planned:+.0f}%"])
    for row in placed:
        if row == UNATTRIBUTED or row in {name for name, _ in LAYOUT_ROWS}:
            lines.append([label(row), "", rows[row]["cells"], rows[row]["flops"], ""])
    planned_total = sum(planned for _, _, planned in PLANNED[module])
    placed_total = sum(rows[row]["cells"] for row in placed)
    flops_total = sum(rows[row]["flops"] for row in placed)
    lines.append(["placed cells", f"{planned_total:,}", placed_total, flops_total,
                  f"{100.0 * (placed_total - planned_total) / planned_total:+.0f}%"])
    for row in physical:
        lines.append([label(row), "", rows[row]["cells"], "", ""])

    if synthesis_rows is not None:
        synthesis = dict((title, cells) for title, _, cells, _ in plan_rows(module, synthesis_rows))
        for line in lines:
            if line[0] in synthesis:
                line.insert(2, f"{synthesis[line[0]]:,}")
            elif line[0] == "placed cells":
                line.insert(2, f"{sum(counter['cells'] for counter in synthesis_rows.values()):,}")
            else:
                line.insert(2, "")
        headings = ["Unit or kind", "Planned", "Synthesis", f"Placed ({run})", "Flops", "Off plan"]
    else:
        headings = ["Unit or kind", "Planned", f"Placed ({run})", "Flops", "Off plan"]

    cells = [[f"{value:,}" if isinstance(value, int) else value for value in line] for line in lines]
    widths = [max(len(headings[column]), *(len(line[column]) for line in cells)) for column in range(len(headings))]
    rule = "   " + "  ".join("=" * width for width in widths)

    def format_line(values):
        first = values[0].ljust(widths[0])
        rest = [value.rjust(width) for value, width in zip(values[1:], widths[1:])]
        return ("   " + "  ".join([first] + rest)).rstrip()

    level = {"bgs_top": "top", "bgs_slice": "slice"}[module]
    print(f".. table:: Cells of the {level} by unit, run {run}")
    print()
    print(rule)
    print(format_line(headings))
    print(rule)
    for line in cells:
        print(format_line(line))
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Cells and flops of a flat netlist by unit.")
    parser.add_argument("netlist", help="flat netlist, synthesized or routed")
    parser.add_argument("--synthesis", help="synthesized netlist of the same level, for a column of its own")
    parser.add_argument("--rst", action="store_true", help="print the plan's rows as a table to paste")
    parser.add_argument("--run", default="", help="run name for the table's title")
    arguments = parser.parse_args()
    try:
        module, rows = count(arguments.netlist)
        synthesis_rows = None
        if arguments.synthesis:
            synthesis_module, synthesis_rows = count(arguments.synthesis)
            if synthesis_module != module:
                raise NetlistError(f"{arguments.synthesis} holds {synthesis_module}, not {module}")
        if arguments.rst:
            if not arguments.run:
                raise NetlistError("--rst needs --run to name the layout")
            rst_report(module, rows, synthesis_rows, arguments.run)
        else:
            text_report(arguments.netlist, module, rows, synthesis_rows)
    except NetlistError as error:
        print(f"cells_by_unit: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
