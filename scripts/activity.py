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
GATE = re.compile(r"^ICG")
GATE_PINS = ("CLK", "ENA", "SE", "GCLK")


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


def gated_clock(design, net, depth=12):
    # The net reaches a clock gate's output through clock buffers only, so
    # each of its edges is an access of the SRAM that it clocks
    pins = {}
    for name, connections in design.nets.items():
        for component, pin in connections:
            pins[(component, pin)] = name
    for _ in range(depth):
        drivers = [(component, pin) for component, pin in design.nets.get(net, [])
                   if component != "PIN" and pin in ("GCLK", "Y")]
        if len(drivers) != 1:
            return False
        component, pin = drivers[0]
        master = design.components[component].master
        if pin == "GCLK" and GATE.match(master):
            return True
        if not master.startswith("BUF") or (component, "A") not in pins:
            return False
        net = pins[(component, "A")]
    return False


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
    def __init__(self, count, period, width, offset, intervals=None):
        self.count = count
        self.period = period
        self.width = width
        self.offset = offset
        # one (start, end) a window when each window is a single slot
        self.intervals = intervals

    def index(self, time):
        if self.intervals is not None:
            for window, (start, end) in enumerate(self.intervals):
                if start <= time < end:
                    return window
            return None
        if self.count == 1:
            return 0
        return int(((time - self.offset) % self.period) // self.width) % self.count

    def covered(self, time, window):
        # time spent in slots of this window from the offset up to time
        if self.intervals is not None:
            start, end = self.intervals[window]
            return min(max(time - start, 0), end - start)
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
        for key, enable_pin in rising:
            window = windows.index(time)
            if enable_pin is None:
                if window is not None:
                    accesses[key][window] += 1
                continue
            enable_code, enable_bit = enable_pin
            enable = signals[enable_code]
            value = enable.previous if enable.changed == time else enable.value
            window = windows.index(time)
            if value[enable.width - 1 - enable_bit] == "1" and window is not None:
                accesses[key][window] += 1
        rising.clear()

    clock_users = {}
    for key, (clock, enable) in macro_codes.items():
        clock_users.setdefault(clock, []).append((key, enable))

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
            if before in "01" and after in "01" and window is not None:
                signal.toggles[bit][window] += 1
                if after == "1" and (code, bit) in clock_users:
                    rising.extend(clock_users[(code, bit)])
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
# Worst slot of each window
# =============================================================================

def slot_weights(dump, signals, windows):
    # Toggles of every period's slots, each weighted by the pins on its net,
    # as a stand-in for the switched capacitance.
    weights = {}
    values = {}
    pins_per_bit = {code: [0] * signal.width for code, signal in signals.items()}
    for code, signal in signals.items():
        for _, _, _, bit in signal.pins:
            pins_per_bit[code][bit] += 1
    time = None
    for line in dump:
        if not line or line[0] in "$\n":
            continue
        head = line[0]
        if head == "#":
            time = int(line[1:])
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
        old = values.get(code, "x" * width)
        weight = 0
        for bit in range(width):
            before, after = old[width - 1 - bit], value[width - 1 - bit]
            if before != after and before in "01" and after in "01":
                weight += pins_per_bit[code][bit]
        values[code] = value
        if weight:
            period, rest = divmod(time - windows.offset, windows.period)
            key = (int(period), int(rest // windows.width) % windows.count)
            weights[key] = weights.get(key, 0) + weight
    return weights, time


def worst_slots(weights, windows, start, end):
    # the period of each slot with the most weighted toggles, among slots
    # that lie wholly inside the dump
    chosen = []
    for window in range(windows.count):
        candidates = []
        for (period, slot), weight in weights.items():
            low = windows.offset + period * windows.period + slot * windows.width
            if slot == window and low >= start and low + windows.width <= end:
                candidates.append((weight, period, low))
        if not candidates:
            fail(f"window {window} has no whole slot in the dump")
        weight, period, low = max(candidates)
        mean = sum(candidate[0] for candidate in candidates) / len(candidates)
        chosen.append({"period": period, "start": low, "end": low + windows.width, "weight": weight,
                       "mean_weight": mean, "candidates": len(candidates)})
    return chosen


# =============================================================================
# SAIF per window
# =============================================================================

def gate_activity(signals, gates, window):
    # Clock edges into and out of the gates. A gate that passes fewer edges
    # than it takes was closed for part of the window.
    found = {"gates": len(gates), "missing_pins": 0, "clocked": 0, "passing": 0, "clock_toggles": 0,
             "gated_toggles": 0}
    for pins in gates.values():
        if None in pins.values():
            found["missing_pins"] += 1
            continue
        clock = signals[pins["CLK"][0]].toggles[pins["CLK"][1]][window]
        gated = signals[pins["GCLK"][0]].toggles[pins["GCLK"][1]][window]
        found["clock_toggles"] += clock
        found["gated_toggles"] += gated
        if clock:
            found["clocked"] += 1
            found["passing"] += gated == clock
    return found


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
    parser.add_argument("--worst-slot", action="store_true",
                        help="each window is the one period's slot with the most toggles")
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
                by_pin[(level, instance, pin)] = (code, bit)
        macro_codes = {}
        missing = []
        by_clock = []
        for level, design in [("top", top)] + [(name, slice_design) for name in slices]:
            for name, component in design.components.items():
                for clock, enable in MACRO_PORTS.get(component.master, []):
                    instance = name.replace("\\", "")
                    key = f"{'' if level == 'top' else level + '/'}{instance}/{clock}"
                    codes = (by_pin.get((level, instance, clock)), by_pin.get((level, instance, enable)))
                    if codes[0] is None:
                        missing.append(key)
                        continue
                    if codes[1] is None:
                        # The simulator may fold an enable net into an equal one
                        # and keep no name for it
                        clock_net = next((net for net, connections in design.nets.items()
                                          if (name, clock) in connections), None)
                        if clock_net is None or not gated_clock(design, clock_net):
                            missing.append(key)
                            continue
                        by_clock.append(key)
                    macro_codes[key] = codes
        if missing:
            fail(f"no clock or enable in the dump for {', '.join(missing[:3])}")
        if by_clock:
            print(f"activity: {len(by_clock)} SRAM ports counted by the edges of their gated clocks, "
                  f"since the dump keeps no name for their enable net: {', '.join(by_clock[:3])}")

        # Clock gates, whose pins show whether each passes its clock
        gates = {}
        for level, design in [("top", top)] + [(name, slice_design) for name in slices]:
            for name, component in design.components.items():
                if GATE.match(component.master):
                    instance = name.replace("\\", "")
                    key = f"{'' if level == 'top' else level + '/'}{instance}"
                    gates[key] = {pin: by_pin.get((level, instance, pin)) for pin in GATE_PINS}

        chosen = None
        if args.worst_slot:
            # A first pass finds each window's worst slot, and the second
            # measures that slot alone.
            dump_start = None
            for line in dump:
                if line.startswith("#"):
                    dump_start = int(line[1:])
                    break
            dump.seek(0)
            for line in dump:
                if line.startswith("$enddefinitions"):
                    break
            weights, dump_end = slot_weights(dump, signals, windows)
            if dump_start is None or dump_end is None:
                fail("the dump has no value changes")
            chosen = worst_slots(weights, windows, dump_start, dump_end)
            windows = Windows(args.windows, period, period / args.windows, windows.offset,
                              [(slot["start"], slot["end"]) for slot in chosen])
            dump.seek(0)
            for line in dump:
                if line.startswith("$enddefinitions"):
                    break

        start, end, accesses = read_changes(dump, signals, windows, macro_codes)

    # -------------------------------------------------------------------------
    # Coverage, SAIF files and summary
    # -------------------------------------------------------------------------
    pins = sum(len(signal.pins) for signal in signals.values())
    summary = {"dump": args.vcd, "start_ps": start * scale_ps, "end_ps": end * scale_ps,
               "pins": pins, "worst_slot": bool(chosen), "windows": []}
    for window in range(args.windows):
        duration = round((windows.covered(end, window) - windows.covered(start, window)) * scale_ps)
        if duration <= 0:
            fail(f"window {window} holds no time of the dump")
        path = f"{args.output}_w{window}.saif"
        write_saif(path, signals, window, duration, scale_ps, "bgs_top")
        entry = {
            "window": window,
            "saif": path,
            "duration_ps": duration,
            "sram_accesses": {key: counts[window] for key, counts in accesses.items()},
            "clock_gates": gate_activity(signals, gates, window),
        }
        if chosen:
            slot = chosen[window]
            entry.update({"start_ps": slot["start"] * scale_ps, "end_ps": slot["end"] * scale_ps,
                          "period": slot["period"], "weight": slot["weight"],
                          "mean_weight": round(slot["mean_weight"], 1), "candidates": slot["candidates"]})
            print(f"activity: window {window} is period {slot['period']}, from {slot['start'] * scale_ps / 1000.0:.1f} "
                  f"ns, {slot['weight']} weighted toggles against a mean of {slot['mean_weight']:.0f} "
                  f"over {slot['candidates']} periods")
        summary["windows"].append(entry)
        gates_seen = entry["clock_gates"]
        print(f"activity: window {window}, {duration / 1000.0:.1f} ns, {path}")
        print(f"activity: window {window}, {gates_seen['gates']} clock gates, {gates_seen['clocked']} clocked, "
              f"{gates_seen['passing']} passing every edge, {gates_seen['missing_pins']} with a pin not in the dump")
    Path(f"{args.output}.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"activity: {pins} pins from {len(signals)} signals, {len(macro_codes)} SRAM ports, "
          f"{(end - start) * scale_ps / 1000.0:.1f} ns")


if __name__ == "__main__":
    main()
