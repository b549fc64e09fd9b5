#!/usr/bin/env python3
# =============================================================================
# floorplan.py : outline, macro sites, pin edges and bumps of the top
# =============================================================================

import argparse
import re

# =============================================================================
# Spacing rules (um)
# =============================================================================

EDGE_MARGIN   = 2.0    # die edge to a slice
SLICE_GAP     = 8.0    # between u_slice2 and u_slice3, carries map and ring
HUB_STRIP     = 40.0   # west strip of the hub, between u_slice2 and u_slice1
CHANNEL       = 10.0   # below u_slice0's port edge
NORTH_MARGIN  = 4.0    # above u_slice0
MACRO_CLEAR   = 0.5    # SRAM to slice or outline
PIN_CLEAR     = 1.0    # offset queue to the nearest slice pin
BANK_GAP      = 8.0    # pin-access gap shared by two prior banks
BANK_START    = 40.0   # first prior bank, east of the bend
BUMP_PITCH    = 50.0   # VDD and VSS bumps in a checkerboard
BUMP_PAD      = 20.0   # pad of a bump, square, over the M9 straps
BUMP_EDGE     = 6.0    # pad to the outline, beyond the M9 straps' ends
PIN_INSET     = 0.5    # pin range kept clear of a slice corner
NOTCH_CLEAR   = 1.0    # rows stop short of the notch edges


def macro_size(lef_path, name):
    text = open(lef_path).read()
    found = re.search(r"MACRO\s+" + re.escape(name) + r"\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise SystemExit(f"floorplan.py: no SIZE of {name} in {lef_path}")
    return float(found.group(1)), float(found.group(2))


def signal_pin_columns(lef_path, name):
    """x of every signal pin of the macro, from its first rectangle."""
    text = open(lef_path).read()
    macro = re.search(r"MACRO\s+" + re.escape(name) + r"\b(.*?)\nEND\s+" + re.escape(name), text, re.S)
    if not macro:
        raise SystemExit(f"floorplan.py: no MACRO {name} in {lef_path}")
    columns = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", macro.group(1), re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if rect:
            columns.append((float(rect.group(1)) + float(rect.group(3))) / 2)
    if not columns:
        raise SystemExit(f"floorplan.py: no signal pin of {name} in {lef_path}")
    return sorted(columns)


def tcl_number(value):
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".")
    return str(value)


def tcl_list(values):
    return "{" + " ".join(tcl_number(value) for value in values) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--queue-lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    slice_width, slice_height = macro_size(args.slice_lef, "bgs_slice")
    bank_width, bank_height = macro_size(args.bank_lef, "fakeram7_256x32")
    queue_width, queue_height = macro_size(args.queue_lef, "fakeregfile_64x64")

    # =========================================================================
    # Outline: the box less its northeast quarter
    # =========================================================================

    width = 2 * EDGE_MARGIN + 2 * slice_width + SLICE_GAP
    height = EDGE_MARGIN + 3 * slice_height + HUB_STRIP + CHANNEL + NORTH_MARGIN
    notch_x = width / 2
    notch_y = height / 2
    outline = [0, 0, width, 0, width, notch_y, notch_x, notch_y, notch_x, height, 0, height]
    core_x = notch_x - NOTCH_CLEAR
    core_y = notch_y - NOTCH_CLEAR
    core = [0, 0, width, 0, width, core_y, core_x, core_y, core_x, height, 0, height]

    # =========================================================================
    # Slices
    # =========================================================================

    west_x = EDGE_MARGIN
    east_x = EDGE_MARGIN + slice_width + SLICE_GAP
    low_y = EDGE_MARGIN
    hub_bottom = low_y + slice_height
    middle_y = hub_bottom + HUB_STRIP
    hub_top = middle_y
    channel_bottom = middle_y + slice_height
    far_y = channel_bottom + CHANNEL
    slices = {
        "u_slice2": (west_x, low_y, "MX"),
        "u_slice3": (east_x, low_y, "MX"),
        "u_slice1": (west_x, middle_y, "R0"),
        "u_slice0": (west_x, far_y, "R0"),
    }
    for name, (x, y, _) in slices.items():
        inside_notch = x + slice_width > notch_x and y + slice_height > notch_y
        if inside_notch or x + slice_width > width or y + slice_height > height:
            raise SystemExit(f"floorplan.py: {name} does not fit the outline")
    gap_west = west_x + slice_width
    gap_east = east_x

    # =========================================================================
    # Offset queue: west strip, pins facing east
    # =========================================================================
    # The queue fills the strip's height, between the port edges of u_slice2
    # and u_slice1, whose pins stand at the same x. It goes in the widest gap
    # between their pins, which it would otherwise cut off from the strip.

    columns = [west_x + x for x in signal_pin_columns(args.slice_lef, "bgs_slice")]
    gaps = sorted(((right - left, left) for left, right in zip(columns, columns[1:])), reverse=True)
    gap_width, gap_left = gaps[0]
    if gap_width < queue_width + 2 * PIN_CLEAR:
        raise SystemExit(f"floorplan.py: the widest gap between slice pins, {gap_width:.2f} um, "
                         "does not fit the offset queue")
    queue_x = round(gap_left + (gap_width - queue_width) / 2, 3)
    queue_y = hub_bottom + (HUB_STRIP - queue_height) / 2
    if queue_y < hub_bottom + MACRO_CLEAR or queue_y + queue_height > hub_top - MACRO_CLEAR:
        raise SystemExit("floorplan.py: the offset queue does not fit the west strip")

    # =========================================================================
    # Prior banks: east part, two facing pairs under the notch edge
    # =========================================================================

    bank_y = notch_y - NOTCH_CLEAR - bank_height
    if bank_y < hub_bottom + MACRO_CLEAR:
        raise SystemExit("floorplan.py: the prior banks do not fit the east part")
    banks = []
    x = notch_x + BANK_START
    for _ in range(2):
        first = x
        second = first + bank_width + BANK_GAP
        banks.append((first, bank_y, "MY"))
        banks.append((second, bank_y, "R0"))
        x = second + bank_width

    # =========================================================================
    # Pin edges
    # =========================================================================

    pin_edges = {
        "west": ("left", hub_bottom + PIN_INSET, hub_top - PIN_INSET),
        "south": ("bottom", gap_west - SLICE_GAP, gap_east + SLICE_GAP),
        "east": ("right", hub_bottom + PIN_INSET, notch_y - PIN_INSET),
    }

    # =========================================================================
    # Bumps: checkerboard of VDD and VSS, no pad over the notch
    # =========================================================================

    # The array is centred on each axis, with every pad inside the outline.
    def bump_positions(length):
        count = int((length - BUMP_PAD - 2 * BUMP_EDGE) // BUMP_PITCH) + 1
        start = (length - (count - 1) * BUMP_PITCH) / 2
        return [start + index * BUMP_PITCH for index in range(count)]

    bumps = []
    for column, x in enumerate(bump_positions(width)):
        for row, y in enumerate(bump_positions(height)):
            if not (x + BUMP_PAD / 2 > notch_x and y + BUMP_PAD / 2 > notch_y):
                net = "VDD" if (column + row) % 2 == 0 else "VSS"
                bumps.append((net, x, y))

    # =========================================================================
    # Tcl values for the floorplan script
    # =========================================================================

    lines = [
        "# Generated by flow/top/floorplan.py: do not edit",
        f"set die_outline {tcl_list(outline)}",
        f"set core_outline {tcl_list(core)}",
        f"set notch {tcl_list([notch_x, notch_y, width, height])}",
        "set slice_sites [dict create]",
    ]
    for name, site in slices.items():
        lines.append(f"dict set slice_sites {name} {tcl_list(site)}")
    lines.append(f"set queue_site {tcl_list([queue_x, queue_y, 'MY'])}")
    lines.append("set bank_sites [list " + " ".join(tcl_list(b) for b in banks) + "]")
    lines.append("set pin_edges [dict create]")
    for name, (side, low, high) in pin_edges.items():
        lines.append(f"dict set pin_edges {name} {tcl_list([side, round(low, 3), round(high, 3)])}")
    lines.append("set bumps [list " + " ".join(tcl_list(b) for b in bumps) + "]")
    lines.append(f"set bump_pad {tcl_number(BUMP_PAD)}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
