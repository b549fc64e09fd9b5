#!/usr/bin/env python3
# =============================================================================
# drop_map.py : picture of the static drop of both levels
# =============================================================================

import argparse
import csv
import json
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import InputError, footprint, read_def, read_lefs  # noqa: E402

PIXELS_PER_UM = 2
MARGIN = 16
TEXT_SCALE = 2

# Palette: white, black, 13 steps from no drop to the limit, and one colour
# for a drop over the limit.
WHITE, BLACK, FIRST_STEP, STEPS, OVER = 0, 1, 2, 13, 15
RAMP = [(0, 0, 160), (0, 60, 220), (0, 120, 255), (0, 180, 255), (0, 220, 220), (0, 200, 120),
        (60, 200, 0), (150, 220, 0), (230, 230, 0), (255, 190, 0), (255, 130, 0), (240, 70, 0),
        (200, 0, 0)]
PALETTE = [(255, 255, 255), (0, 0, 0)] + RAMP + [(255, 0, 255)]

# 5 by 7 glyphs, one row a string, for the labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "11001", "10101", "10011", "10001", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
}


def fail(message):
    sys.exit(f"drop_map: FAIL {message}")


# =============================================================================
# Drops from the voltage files
# =============================================================================

def read_voltages(path, net, supply):
    # (instance, x, y, drop) for each supply pin of the file
    if not Path(path).is_file():
        fail(f"missing input {path}")
    rows = []
    with open(path) as text:
        reader = csv.reader(text)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unparsed header {header}")
        for row in reader:
            try:
                voltage = float(row[5])
                rows.append((row[0], float(row[3]), float(row[4]),
                             abs(voltage - supply) if net == "VDD" else abs(voltage)))
            except (IndexError, ValueError):
                fail(f"{path}: unparsed line {row}")
    if not rows:
        fail(f"{path}: no supply pin")
    return rows


def placed(x, y, width, height, origin_x, origin_y, orient):
    # a point of a block in the coordinates of its parent
    turns = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "E": (y, width - x), "W": (height - y, x), "FE": (y, x), "FW": (height - y, width - x),
    }
    dx, dy = turns[orient]
    return origin_x + dx, origin_y + dy


def drop_grid(record, net, top, slice_design, masters):
    result = record["results"][record["worst"][net]["window"]]
    files = result["files"][net]
    scale = record["scale"]
    supply = record["supply"]
    die = top.die
    columns = int((die[2] - die[0]) + 1)
    rows = int((die[3] - die[1]) + 1)
    grid = [[None] * columns for _ in range(rows)]

    def put(x, y, drop):
        column, row = int(x - die[0]), int(y - die[1])
        if 0 <= column < columns and 0 <= row < rows:
            if grid[row][column] is None or drop > grid[row][column]:
                grid[row][column] = drop

    # A macro has a single supply terminal in the voltage file, so its drop
    # is spread over its outline to be seen.
    plain_names = {id(design): {name.replace("\\", ""): component for name, component in design.components.items()
                                if masters.get(component.master) is not None and masters[component.master].is_block}
                   for design in (top, slice_design)}
    def put_macro(design, instance, drop, transform):
        component = plain_names[id(design)].get(instance.replace("\\", ""))
        master = masters.get(component.master) if component else None
        if master is None or not master.is_block or master.width is None:
            return False
        width, height = footprint(component, master)
        corners = [transform(component.x + dx, component.y + dy) for dx in (0, width) for dy in (0, height)]
        x0, x1 = min(x for x, _ in corners), max(x for x, _ in corners)
        y0, y1 = min(y for _, y in corners), max(y for _, y in corners)
        x = x0
        while x <= x1:
            y = y0
            while y <= y1:
                put(x, y, drop)
                y += 0.5
            x += 0.5
        return True

    at_terminal = {}
    for instance, x, y, drop in read_voltages(files["top"], net, supply):
        if instance in record["slices"]:
            at_terminal[instance] = drop
        elif not put_macro(top, instance, scale * drop, lambda px, py: (px, py)):
            put(x, y, scale * drop)

    slice_die = slice_design.die
    width, height = slice_die[2] - slice_die[0], slice_die[3] - slice_die[1]
    for name in record["slices"]:
        if name not in at_terminal:
            fail(f"{files['top']}: no supply pin of {name}")
        component = top.components.get(name)
        if component is None or not component.placed:
            fail(f"{name} is not placed in {record['top_def']}")
        def transform(x, y):
            return placed(x - slice_die[0], y - slice_die[1], width, height, component.x, component.y,
                          component.orient)

        for instance, x, y, drop in read_voltages(files[name], net, supply):
            total = scale * (drop + at_terminal[name])
            if not put_macro(slice_design, instance, total, transform):
                put(*transform(x, y), total)
    return grid, result


def slice_drop_grid(record, net, name, slice_design, masters, per_um):
    # One slice instance's own drop, in the window where it is worst, on a
    # grid of 1/per_um um in the slice's own coordinates
    window = max(record["results"], key=lambda result: result["drops_v"][net][name])
    scale = record["scale"]
    die = slice_design.die
    columns = int((die[2] - die[0]) * per_um) + 1
    rows = int((die[3] - die[1]) * per_um) + 1
    grid = [[None] * columns for _ in range(rows)]

    def put(x, y, drop):
        # A point of the voltage file lies on a rail, which feeds the half
        # rows on both sides of it.
        for side in (-0.26, 0.26):
            column, row = int((x - die[0]) * per_um), int((y + side - die[1]) * per_um)
            if 0 <= column < columns and 0 <= row < rows:
                if grid[row][column] is None or drop > grid[row][column]:
                    grid[row][column] = drop

    blocks = {component_name.replace("\\", ""): component
              for component_name, component in slice_design.components.items()
              if masters.get(component.master) is not None and masters[component.master].is_block}
    for instance, x, y, drop in read_voltages(window["files"][net][name], net, record["supply"]):
        component = blocks.get(instance.replace("\\", ""))
        if component is not None and masters[component.master].width is not None:
            width, height = footprint(component, masters[component.master])
            for column in range(int(width * per_um) + 1):
                for row in range(int(height * per_um) + 1):
                    put(component.x + column / per_um, component.y + row / per_um, scale * drop)
        else:
            put(x, y, scale * drop)
    return grid, window


# =============================================================================
# Picture
# =============================================================================

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(width) for _ in range(height)]

    def set(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = colour

    def box(self, x0, y0, x1, y1, colour):
        for x in range(x0, x1 + 1):
            self.set(x, y0, colour)
            self.set(x, y1, colour)
        for y in range(y0, y1 + 1):
            self.set(x0, y, colour)
            self.set(x1, y, colour)

    def text(self, x, y, words):
        for character in words:
            glyph = GLYPHS.get(character) or GLYPHS.get(character.upper(), GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        for dy in range(TEXT_SCALE):
                            for dx in range(TEXT_SCALE):
                                self.set(x + column * TEXT_SCALE + dx, y + row * TEXT_SCALE + dy, BLACK)
            x += 6 * TEXT_SCALE

    def png(self, path):
        # four bits a pixel, two pixels a byte
        raw = bytearray()
        for line in self.pixels:
            raw.append(0)
            padded = line + bytearray(len(line) % 2)
            raw.extend((padded[index] << 4) | padded[index + 1] for index in range(0, len(padded), 2))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 4, 3, 0, 0, 0)
        palette = b"".join(bytes(colour) for colour in PALETTE)
        Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette)
                               + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", required=True, help="summary of one mode from ir.py")
    parser.add_argument("--output", required=True)
    parser.add_argument("--slice", default="", help="draw this slice instance's own drop alone (worst: the "
                        "instance with the largest), against a slice's share, each rail in its worst window")
    args = parser.parse_args()

    if not Path(args.summary).is_file():
        fail(f"missing input {args.summary}")
    record = json.loads(Path(args.summary).read_text())
    missing = [key for key in ("mode", "supply", "scale", "limit_pct", "top_def", "slice_def", "lefs", "slices",
                               "results", "worst") if key not in record]
    if missing:
        fail(f"{args.summary} has no {', '.join(missing)}")
    try:
        masters, _ = read_lefs(record["lefs"])
        top = read_def(record["top_def"])
        slice_design = read_def(record["slice_def"])
    except InputError as error:
        fail(str(error))

    if args.slice:
        draw_slice(args, record, slice_design, masters)
        return

    limit = record["limit_pct"] / 100.0 * record["supply"]
    panels = []
    for net in ("VDD", "VSS"):
        grid, result = drop_grid(record, net, top, slice_design, masters)
        panels.append((net, grid, result))

    # -------------------------------------------------------------------------
    # Panels side by side, legend below
    # -------------------------------------------------------------------------
    rows, columns = len(panels[0][1]), len(panels[0][1][0])
    panel_width, panel_height = columns * PIXELS_PER_UM, rows * PIXELS_PER_UM
    line = 9 * TEXT_SCALE
    width = 3 * MARGIN + 2 * panel_width
    height = MARGIN + line + MARGIN // 2 + panel_height + MARGIN + 2 * line + MARGIN
    canvas = Canvas(width, height)
    die = top.die
    for number, (net, grid, result) in enumerate(panels):
        left = MARGIN + number * (panel_width + MARGIN)
        top_edge = MARGIN + line + MARGIN // 2
        worst = max((value for row in grid for value in row if value is not None), default=0.0)
        canvas.text(left, MARGIN, f"{record['mode'].upper()} {net} WINDOW {result['window']} MAX {worst * 1e3:.1f} mV")
        for row in range(rows):
            for column in range(columns):
                value = grid[row][column]
                if value is None:
                    continue
                colour = OVER if value > limit else FIRST_STEP + min(STEPS - 1, int(value / limit * STEPS))
                y = top_edge + (rows - 1 - row) * PIXELS_PER_UM
                x = left + column * PIXELS_PER_UM
                for dy in range(PIXELS_PER_UM):
                    for dx in range(PIXELS_PER_UM):
                        canvas.set(x + dx, y + dy, colour)

        # outlines of the die and of each slice
        canvas.box(left - 1, top_edge - 1, left + panel_width, top_edge + panel_height, BLACK)
        slice_die = slice_design.die
        for name in record["slices"]:
            component = top.components[name]
            turned = component.orient in {"E", "W", "FE", "FW"}
            span_x = (slice_die[3] - slice_die[1]) if turned else (slice_die[2] - slice_die[0])
            span_y = (slice_die[2] - slice_die[0]) if turned else (slice_die[3] - slice_die[1])
            x0 = left + int((component.x - die[0]) * PIXELS_PER_UM)
            x1 = left + int((component.x + span_x - die[0]) * PIXELS_PER_UM)
            y1 = top_edge + panel_height - 1 - int((component.y - die[1]) * PIXELS_PER_UM)
            y0 = top_edge + panel_height - 1 - int((component.y + span_y - die[1]) * PIXELS_PER_UM)
            canvas.box(x0, y0, x1, y1, BLACK)

    # colour scale from no drop to the limit, then the colour over it
    bar_top = MARGIN + line + MARGIN // 2 + panel_height + MARGIN
    step_width = panel_width // (STEPS + 2)
    for step in range(STEPS + 1):
        colour = FIRST_STEP + step if step < STEPS else OVER
        for y in range(bar_top, bar_top + line):
            for x in range(MARGIN + step * step_width, MARGIN + (step + 1) * step_width):
                canvas.set(x, y, colour)
    for step in (0, STEPS // 2, STEPS):
        canvas.text(MARGIN + step * step_width, bar_top + line + 4, f"{step * limit / STEPS * 1e3:.1f}")
    canvas.text(MARGIN + (STEPS + 2) * step_width, bar_top + 2,
                f"mV AT {record['scale']} X THE POWER, LIMIT {record['limit_pct']}%")
    canvas.png(args.output)
    size = Path(args.output).stat().st_size
    print(f"drop_map: {args.output}, {width} by {height} pixels, {size // 1024} kB")


def draw_slice(args, record, slice_design, masters):
    # The slice's rails alone: its own drop at the scale, in 13 colours from
    # no drop to a slice's share and one colour over it
    name = args.slice
    if name == "worst":
        name = max(record["slices"], key=lambda slice_name: max(
            result["drops_v"][net][slice_name] for result in record["results"] for net in ("VDD", "VSS")))
    if name not in record["slices"]:
        fail(f"no slice {name} in {args.summary}: {', '.join(record['slices'])}")
    if "slice_share_pct" not in record:
        fail(f"{args.summary} has no slice_share_pct")
    # One bin a rail pitch (0.54 um) each way, so that every rail is one row
    # of bins, and a ring around every bin over the share
    per_um, pixels = 1 / 0.54, 3
    limit = record["slice_share_pct"] / 100.0 * record["supply"]
    panels = []
    for net in ("VDD", "VSS"):
        grid, window = slice_drop_grid(record, net, name, slice_design, masters, per_um)
        panels.append((net, grid, window))
    rows, columns = len(panels[0][1]), len(panels[0][1][0])
    panel_width, panel_height = columns * pixels, rows * pixels
    line = 9 * TEXT_SCALE
    width = 3 * MARGIN + 2 * panel_width
    height = MARGIN + line + MARGIN // 2 + panel_height + MARGIN + 2 * line + MARGIN
    canvas = Canvas(width, height)
    for number, (net, grid, window) in enumerate(panels):
        left = MARGIN + number * (panel_width + MARGIN)
        top_edge = MARGIN + line + MARGIN // 2
        worst = max((value for row in grid for value in row if value is not None), default=0.0)
        canvas.text(left, MARGIN, f"{record['mode'].upper()} {name.upper()} {net} WINDOW {window['window']} "
                                  f"MAX {worst * 1e3:.2f} mV")
        for row in range(rows):
            for column in range(columns):
                value = grid[row][column]
                if value is None:
                    continue
                colour = OVER if value > limit else FIRST_STEP + min(STEPS - 1, int(value / limit * STEPS))
                for dy in range(pixels):
                    for dx in range(pixels):
                        canvas.set(left + column * pixels + dx, top_edge + (rows - 1 - row) * pixels + dy, colour)
        for row in range(rows):
            for column in range(columns):
                if grid[row][column] is not None and grid[row][column] > limit:
                    x, y = left + column * pixels, top_edge + (rows - 1 - row) * pixels
                    canvas.box(x - 3 * pixels, y - 3 * pixels, x + 4 * pixels, y + 4 * pixels, OVER)
                    canvas.box(x - 3 * pixels - 1, y - 3 * pixels - 1, x + 4 * pixels + 1, y + 4 * pixels + 1, BLACK)
        canvas.box(left - 1, top_edge - 1, left + panel_width, top_edge + panel_height, BLACK)
    bar_top = MARGIN + line + MARGIN // 2 + panel_height + MARGIN
    step_width = panel_width // (STEPS + 2)
    for step in range(STEPS + 1):
        colour = FIRST_STEP + step if step < STEPS else OVER
        for y in range(bar_top, bar_top + line):
            for x in range(MARGIN + step * step_width, MARGIN + (step + 1) * step_width):
                canvas.set(x, y, colour)
    for step in (0, STEPS // 2, STEPS):
        canvas.text(MARGIN + step * step_width, bar_top + line + 4, f"{step * limit / STEPS * 1e3:.2f}")
    canvas.text(MARGIN + (STEPS + 2) * step_width, bar_top + 2,
                f"mV AT {record['scale']} X, SLICE SHARE {record['slice_share_pct']:.2f}%")
    canvas.png(args.output)
    size = Path(args.output).stat().st_size
    print(f"drop_map: {args.output}, {name} alone, {width} by {height} pixels, {size // 1024} kB")


if __name__ == "__main__":
    main()
