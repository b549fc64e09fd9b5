#!/usr/bin/env python3
# =============================================================================
# plan_floorplan.py : slice bank places and pin order
# =============================================================================
"""Read the floorplan facts that the layout session wrote, and write the Tcl
that places the banks and the pins.

Usage: plan_floorplan.py FACTS.txt PLAN.tcl
"""

import re
import sys
from dataclasses import dataclass

SITE_WIDTH = 0.054
M4_PITCH = 0.048
M5_PITCH = 0.048
M5_OFFSET = 0.012


@dataclass
class Facts:
    die: tuple
    core: tuple
    macros: list
    ports: list
    settings: dict


def read_facts(path):
    die = core = None
    macros, ports, settings = [], [], {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "die":
                die = tuple(float(value) for value in words[1:5])
            elif kind == "core":
                core = tuple(float(value) for value in words[1:5])
            elif kind == "macro":
                macros.append((words[1], float(words[2]), float(words[3])))
            elif kind == "port":
                ports.append((words[1], words[2]))
            elif kind == "setting":
                settings[words[1]] = words[2]
            else:
                raise SystemExit(f"plan_floorplan: unknown line: {line.strip()}")
    if die is None or core is None:
        raise SystemExit("plan_floorplan: no die or core in the facts")
    return Facts(die, core, macros, ports, settings)


def snap(value, pitch, origin=0.0):
    return origin + round((value - origin) / pitch) * pitch


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
def place_banks(facts):
    """Back-to-back pairs against the north edge of the core, equal gaps.

    The left bank of a pair stands in R0 with its pins on its west edge, the
    right one in MY with its pins on its east edge, so every gap holds the
    pins of the two banks that face it."""
    core_lx, core_ly, core_ux, core_uy = facts.core
    banks = sorted(facts.macros, key=lambda macro: natural_key(macro[0]))
    pairs = int(facts.settings["bank_pairs"])
    if len(banks) != 2 * pairs:
        raise SystemExit(f"plan_floorplan: {len(banks)} banks found, {2 * pairs} expected")
    width = banks[0][1]
    height = banks[0][2]
    gap = (core_ux - core_lx - 2 * pairs * width) / (pairs + 1)
    if gap < 2 * float(facts.settings["bank_halo"]):
        raise SystemExit(f"plan_floorplan: pin-access gap {gap:.2f} um is narrower than two halos")

    # Pins of the bank lie on M4 tracks once its origin is on the M4 pitch.
    y = snap(core_uy - height - M4_PITCH / 2, M4_PITCH)
    # Each pair starts on a site; its second bank abuts the first exactly.
    places = []
    for index, (name, _, _) in enumerate(banks):
        pair, side = divmod(index, 2)
        start = snap(core_lx + gap * (pair + 1) + 2 * width * pair, SITE_WIDTH, core_lx)
        places.append((name, start + side * width, y, "R0" if side == 0 else "MY", width, height))
    return places, gap


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
def bit_of(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def base_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_groups(facts, banks):
    """Group the ports in data-flow order, each with the x it should face."""
    core_lx, _, core_ux, _ = facts.core
    middle = (core_lx + core_ux) / 2
    span = core_ux - core_lx
    bank_centre = {index: x + width / 2 for index, (_, x, _, _, width, _) in enumerate(banks)}

    groups = {}

    def add(key, order, target, port):
        groups.setdefault(key, {"order": order, "target": target, "ports": []})["ports"].append(port)

    for port, _direction in facts.ports:
        base = base_of(port)
        bit = bit_of(port)
        if base in ("ring_in_valid", "ring_in_data", "ring_rst_n", "ring_clk"):
            add("ring_in", 0, core_lx, port)
        elif base in ("scan_in", "scan_en", "test_mode", "scan_clk"):
            add("scan_in", 1, core_lx + 0.08 * span, port)
        elif base.startswith("fill_"):
            add("fill", 2, middle - 0.25 * span, port)
        elif base == "grant_bank_enable":
            add(f"bank{bit}", 3, bank_centre[bit], port)
        elif base == "grant_bank_address":
            add(f"bank{bit // 8}", 3, bank_centre[bit // 8], port)
        elif base in ("clk", "rst_n"):
            add("clock", 4, middle, port)
        elif base.startswith("grant_lane_"):
            add("lane", 5, middle, port)
        elif base.startswith("retire_"):
            add("retire", 6, middle + 0.22 * span, port)
        elif base.startswith("result_"):
            add("result", 7, middle + 0.30 * span, port)
        elif base in ("ring_out_valid", "ring_out_data"):
            add("ring_out", 8, core_ux - 0.08 * span, port)
        elif base == "scan_out":
            add("scan_out", 9, core_ux, port)
        else:
            raise SystemExit(f"plan_floorplan: port {port} belongs to no pin group")
    return list(groups.values())


# Within a group: valid first, then the fields, clock and reset last.
FIELD_ORDER = [
    "ring_in_valid", "ring_in_data", "ring_rst_n", "ring_clk",
    "scan_en", "test_mode", "scan_clk", "scan_in",
    "fill_valid", "fill_bank", "fill_address", "fill_data",
    "grant_bank_enable", "grant_bank_address",
    "rst_n", "clk",
    "grant_lane_valid", "grant_lane_bank", "grant_lane_slot", "grant_lane_weight",
    "retire_valid", "retire_slot", "retire_commit", "retire_prior",
    "result_valid", "result_config_pending", "result_data",
    "ring_out_valid", "ring_out_data", "scan_out",
]


def order_ports(group):
    """Buses by name then bit; within a lane grant, the fields of one lane group stay together."""
    def key(port):
        base = base_of(port)
        bit = bit_of(port)
        rank = FIELD_ORDER.index(base) if base in FIELD_ORDER else len(FIELD_ORDER)
        if base.startswith("grant_lane_"):
            width = {"valid": 1, "bank": 3, "slot": 2, "weight": 8}[base.split("_")[-1]]
            return (bit // width, rank, base, bit)
        return (0, rank, base, bit)
    return sorted(group["ports"], key=key)


def place_pins(facts, banks):
    """Centre each group on its target, then push groups apart in order."""
    die_lx, die_ly, die_ux, _ = facts.die
    pitch = float(facts.settings["pin_pitch"])
    lowest = facts.core[0] + pitch
    highest = facts.core[2] - pitch

    groups = sorted(pin_groups(facts, banks), key=lambda group: (group["target"], group["order"]))
    spans = []
    end = lowest - pitch
    for group in groups:
        ports = order_ports(group)
        length = (len(ports) - 1) * pitch
        start = max(group["target"] - length / 2, end + 2 * pitch, lowest)
        spans.append([start, ports])
        end = start + length
    # Back off from the east end where the row ran over.
    limit = highest
    for span in reversed(spans):
        length = (len(span[1]) - 1) * pitch
        if span[0] + length > limit:
            span[0] = limit - length
        limit = span[0] - 2 * pitch
    if spans and spans[0][0] < lowest - 1e-6:
        raise SystemExit("plan_floorplan: the pins do not fit on the port edge")

    places = []
    for start, ports in spans:
        for index, port in enumerate(ports):
            x = snap(start + index * pitch, M5_PITCH, M5_OFFSET)
            places.append((port, x, die_ly))
    return places


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def write_plan(path, facts, banks, gap, pins):
    layer = facts.settings["pin_layer"]
    width = float(facts.settings["pin_width"])
    depth = float(facts.settings["pin_depth"])
    with open(path, "w") as out:
        out.write("# Written by flow/slice/plan_floorplan.py; do not edit.\n\n")
        out.write(f"# Banks: pin-access gaps of {gap:.3f} um\n")
        for name, x, y, orient, _, _ in banks:
            out.write(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                      f"-orientation {orient} -exact\n")
        out.write("\n# Pins, west to east\n")
        for port, x, y in pins:
            out.write(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y + depth / 2:.3f}}} "
                      f"-pin_size {{{width:.3f} {depth:.3f}}}\n")


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    facts = read_facts(sys.argv[1])
    banks, gap = place_banks(facts)
    pins = place_pins(facts, banks)
    write_plan(sys.argv[2], facts, banks, gap, pins)


if __name__ == "__main__":
    main()
