#!/usr/bin/env python3
# =============================================================================
# activity.py : pin activity by time window from a simulation dump
# =============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import InputError, read_def, read_lefs  # noqa: E402

# SRAM clocks are gated by their enables, but a clock edge is an access only
# with the chip enable high, which scan_en forces low.
MACRO_PORTS = {
    "fakeram7_256x32": [("clk", "ce_in")],
    "fakeregfile_64x64": [("wclk", "wen_in"), ("rclk", "ren_in")],
}
BLOCK = "bgs_slice"


def fail(message):
    sys.exit(f"activity: FAIL {message}")


# =============================================================================
# Signals of the dump, mapped onto instance pins
# =============================================================================

class Signal:
    __slots__ = ("width", "pins", "value", "since", "toggles", "high", "previous", "changed")

    def __init__(self, width, windows):
        self.width = width
        self.pins = []
        self.value = "x" * width
        self.since = 0
        self.toggles = [[0] * windows for _ in range(width)]
        self.high = [[0] * windows for _ in range(width)]
        self.previous = self.value
        self.changed = -1


def read_header(dump, levels, windows):
    # levels: {scope path: (level name, design)}; each net of a level becomes
    # the pins that it connects, by the DEF of that level
    signals = {}
    stack = []
    timescale = None
    expect_timescale = False
    for line in dump:
        words = line.split()
        if not words:
            continue
        if expect_timescale:
            timescale = " ".join(word for word in words if word != "$end")
            expect_timescale = False
        if words[0] == "$timescale":
            rest = [word for word in words[1:] if word != "$end"]
            if rest:
                timescale = " ".join(rest)
            else:
                expect_timescale = True
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            level = levels.get(tuple(stack))
            if level is None:
                continue
            level_name, design = level
            width, code, name = int(words[2]), words[3], words[4]
            low = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = re.match(r"\[(\d+)(?::(\d+))?\]", words[5])
                low = int(bounds.group(2) if bounds.group(2) is not None else bounds.group(1))
            for bit in range(width):
                net = design.plain_nets.get(bit_name(name, width, low, bit))
                if net is None:
                    continue
                signal = signals.get(code)
                if signal is None:
                    signal = signals[code] = Signal(width, windows)
                for component, pin in design.nets[net]:
                    if component != "PIN" and design.components[component].master == BLOCK:
                        continue
                    instance = None if component == "PIN" else component.replace("\\", "")
                    signal.pins.append((level_name, instance, pin, bit))
        elif words[0] == "$enddefinitions":
            break
    if timescale is None:
        fail("no $timescale in the dump")
    found = re.match(r"^(\d+)\s*(s|ms|us|ns|ps|fs)$", timescale.strip())
    if not found:
        fail(f"unparsed timescale '{timescale}'")
    scale_ps = int(found.group(1)) * {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[found.group(2)]
    return signals, scale_ps


def bit_name(name, width, low, bit):
    return name if width == 1 else f"{name}[{low + bit}]"


# =============================================================================
# Value changes, counted by window
# =============================================================================

class Windows:
    def __init__(self, count, period, width, offset):
        self.count = count
        self.period = period
        self.width = width
        self.offset = offset

    def index(self, time):
        if self.count == 1:
            return 0
        return int(((time - self.offset) % self.period) // self.width) % self.count

    def covered(self, time, window):
        # time spent in slots of this window from the offset up to time
        if self.count == 1:
            return time
        shifted = time - self.offset
        periods, rest = divmod(shifted, self.period)
        start = window * self.width
        inside = min(max(rest - start, 0), self.width)
        return periods * self.width + inside


def read_changes(dump, signals, windows, macro_codes):
    time = None
    start = None
    accesses = {key: [0] * windows.count for key in macro_codes}
    rising = []

    def settle(signal, bit, until):
        if signal.value[bit] == "1":
            for window in range(windows.count):
                signal.high[bit][window] += windows.covered(until, window) - windows.covered(signal.since, window)

    def close_time():
        # an access samples the enable as it was before this time step
        for key, clock_code, enable_code in rising:
            enable = signals.get(enable_code)
            if enable is None:
                continue
            value = enable.previous if enable.changed == time else enable.value
            if value[-1] == "1":
                accesses[key][windows.index(time)] += 1
        rising.clear()

    clock_users = {}
    for key, (clock_code, enable_code) in macro_codes.items():
        clock_users.setdefault(clock_code, []).append((key, clock_code, enable_code))

    for line in dump:
        if not line or line[0] in "$\n":
            continue
        head = line[0]
        if head == "#":
            if time is not None:
                close_time()
            time = int(line[1:])
            if start is None:
                start = time
                for signal in signals.values():
                    signal.since = time
            continue
        if head in "01xzXZ":
            value, code = head.lower(), line[1:].strip()
        elif head in "bB":
            parts = line[1:].split()
            if len(parts) != 2:
                fail(f"unparsed change '{line.strip()}'")
            value, code = parts[0].lower(), parts[1]
        elif head in "rR":
            continue
        else:
            fail(f"unparsed change '{line.strip()}'")
        signal = signals.get(code)
        if signal is None:
            continue
        if time is None:
            fail("a value change before the first time step")
        width = signal.width
        value = value.rjust(width, "0" if value[0] in "01" else value[0])[-width:]
        old = signal.value
        window = windows.index(time)
        for bit in range(width):
            # value strings run from the highest bit
            before, after = old[width - 1 - bit], value[width - 1 - bit]
            if before == after:
                continue
            settle(signal, bit, time)
            if before in "01" and after in "01":
                signal.toggles[bit][window] += 1
                if after == "1" and code in clock_users:
                    rising.extend(clock_users[code])
        if signal.changed != time:
            signal.previous = old
            signal.changed = time
        signal.value = value
        signal.since = time
    if time is None:
        fail("the dump has no value changes")
    close_time()

    for signal in signals.values():
        for bit in range(signal.width):
            settle(signal, bit, time)
            signal.since = time
    return start, time, accesses


# =============================================================================
# SAIF per window
# =============================================================================

def write_saif(path, signals, window, duration, scale_ps, top_name):
    tree = {}
    for signal in signals.values():
        for level, instance, pin, bit in signal.pins:
            toggles = signal.toggles[bit][window]
            high = round(signal.high[bit][window] * scale_ps)
            entry = f"({pin} (T0 {max(duration - high, 0)}) (T1 {high}) (TX 0) (TC {toggles}))"
            tree.setdefault(level, {}).setdefault(instance, []).append(entry)
    with open(path, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        saif.write(f'(DESIGN "{top_name}")\n(PROGRAM_NAME "activity.py")\n(DIVIDER / )\n')
        saif.write(f"(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE {top_name}\n")
        for level in sorted(tree, key=lambda name: (name != "top", name)):
            if level != "top":
                saif.write(f" (INSTANCE {level}\n")
            for instance, entries in sorted(tree[level].items(), key=lambda item: item[0] or ""):
                if instance is None:
                    saif.write("  (NET\n   " + "\n   ".join(entries) + "\n  )\n")
                else:
                    saif.write(f"  (INSTANCE {instance}\n   (NET\n    " + "\n    ".join(entries) + "\n   )\n  )\n")
            if level != "top":
                saif.write(" )\n")
        saif.write(")\n)\n")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--root", required=True, help="scope of bgs_top in the dump, dotted")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--windows", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=5.0)
    parser.add_argument("--offset-ns", type=float, default=0.0)
    parser.add_argument("--output", required=True, help="prefix of the SAIF files and the summary")
    args = parser.parse_args()

    try:
        read_lefs(args.lefs)
        top = read_def(args.top_def, with_nets=True)
        slice_design = read_def(args.slice_def, with_nets=True)
    except InputError as error:
        fail(str(error))
    if not Path(args.vcd).is_file():
        fail(f"missing input {args.vcd}")

    # DEF names escape the brackets of escaped identifiers, the dump does not.
    # A pin on a port's net is reached through the port.
    for design in (top, slice_design):
        design.plain_nets = {name.replace("\\", ""): name for name in design.nets}

    root = tuple(args.root.split("."))
    levels = {root: ("top", top)}
    slices = sorted(name for name, component in top.components.items() if component.master == BLOCK)
    for name in slices:
        levels[root + (name,)] = (name, slice_design)
    if not slices:
        fail(f"no {BLOCK} instance in {args.top_def}")

    with open(args.vcd) as dump:
        signals, scale_ps = read_header(dump, levels, args.windows)
        if not signals:
            fail(f"no pin of {args.top_def} found under {args.root} in {args.vcd}")
        period = args.period_ns * 1000.0 / scale_ps
        windows = Windows(args.windows, period, period / args.windows, args.offset_ns * 1000.0 / scale_ps)

        # SRAM clock and enable pins, by instance
        by_pin = {}
        for code, signal in signals.items():
            for level, instance, pin, bit in signal.pins:
                by_pin[(level, instance, pin)] = code
        macro_codes = {}
        missing = []
        for level, design in [("top", top)] + [(name, slice_design) for name in slices]:
            for name, component in design.components.items():
                for clock, enable in MACRO_PORTS.get(component.master, []):
                    instance = name.replace("\\", "")
                    key = f"{'' if level == 'top' else level + '/'}{instance}/{clock}"
                    codes = (by_pin.get((level, instance, clock)), by_pin.get((level, instance, enable)))
                    if None in codes:
                        missing.append(key)
                        continue
                    macro_codes[key] = codes
        if missing:
            fail(f"no clock or enable in the dump for {', '.join(missing[:3])}")

        start, end, accesses = read_changes(dump, signals, windows, macro_codes)

    # -------------------------------------------------------------------------
    # Coverage, SAIF files and summary
    # -------------------------------------------------------------------------
    pins = sum(len(signal.pins) for signal in signals.values())
    summary = {"dump": args.vcd, "start_ps": start * scale_ps, "end_ps": end * scale_ps,
               "pins": pins, "windows": []}
    for window in range(args.windows):
        duration = round((windows.covered(end, window) - windows.covered(start, window)) * scale_ps)
        if duration <= 0:
            fail(f"window {window} holds no time of the dump")
        path = f"{args.output}_w{window}.saif"
        write_saif(path, signals, window, duration, scale_ps, "bgs_top")
        summary["windows"].append({
            "window": window,
            "saif": path,
            "duration_ps": duration,
            "sram_accesses": {key: counts[window] for key, counts in accesses.items()},
        })
        print(f"activity: window {window}, {duration / 1000.0:.1f} ns, {path}")
    Path(f"{args.output}.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"activity: {pins} pins from {len(signals)} signals, {len(macro_codes)} SRAM ports, "
          f"{(end - start) * scale_ps / 1000.0:.1f} ns")


if __name__ == "__main__":
    main()
