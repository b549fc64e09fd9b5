#!/usr/bin/env python3
# =============================================================================
# targets.py : layout targets that sign-off does not measure
# =============================================================================

import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import InputError, core_box, footprint, open_text, read_def, read_lefs  # noqa: E402
from scan_trace import chains_of, design_chains  # noqa: E402

# =============================================================================
# Targets of the specification
# =============================================================================

SLVT_SHARE_MAX      = 25.0    # % of cells
HOLD_AREA_MAX       = 10.0    # % of cell area
SKEW_MAX_NS         = 0.100
CHAINS_MAX          = 48
CHAIN_BALANCE_MAX   = 10.0    # % of the longest chain
CHANNEL_MAX_UM      = 12.0
SLICE_UTILIZATION   = 54.0    # %
UTILIZATION_BAND    = 1.0     # points either side

SLICES              = 4
HOLD_NAME           = re.compile(r"^hold\d+$")
REPEATER            = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
LOGIC_FILL_MIN      = 0.10    # logic cell area over gap area of a logic region
FLOP                = re.compile(r"^(SDF|DFF)")
CLOCK_GATE          = re.compile(r"^ICG")
TIE                 = re.compile(r"^TIE(HI|LO)")
TIE_LOW             = re.compile(r"^TIELO")
SPARE_PREFIX        = "spare_"
SPARE_NAME          = re.compile(r"^spare_(\d+)_(\d+)$")
SPARE_SETTINGS      = {"spare_pitch": float, "spare_reach": float, "spare_clusters": int,
                       "spare_share_min": float, "spare_share_max": float}
LEVELS              = ("top", "slice")

results = []


def figure(name, value, unit=""):
    print(f"FIGURE {name} {value}{(' ' + unit) if unit else ''}")


def judge(name, passed, text):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")


# =============================================================================
# Cells: threshold flavour and hold buffers
# =============================================================================

def cell_figures(design, masters):
    count = slvt = holds = 0
    area = hold_area = 0.0
    unknown = set()
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            unknown.add(component.master)
            continue
        if master.is_block or master.is_physical:
            continue
        count += 1
        area += master.area
        if component.master.endswith("_ASAP7_75t_SL"):
            slvt += 1
        if HOLD_NAME.match(component.name):
            holds += 1
            hold_area += master.area
    if unknown:
        raise InputError(f"{design.name}: no LEF for {', '.join(sorted(unknown)[:5])}")
    return {"cells": count, "area": area, "slvt": slvt, "holds": holds, "hold_area": hold_area}


def check_cells(top, slice_, masters):
    levels = {"top": cell_figures(top, masters), "slice": cell_figures(slice_, masters)}
    total = {key: levels["top"][key] + SLICES * levels["slice"][key] for key in levels["top"]}
    for level, values in list(levels.items()) + [("design", total)]:
        figure(f"cells_{level}", values["cells"])
        figure(f"slvt_share_{level}_pct", f"{100.0 * values['slvt'] / values['cells']:.2f}")
        figure(f"hold_buffers_{level}", values["holds"])
        figure(f"hold_buffer_area_{level}_pct", f"{100.0 * values['hold_area'] / values['area']:.2f}")
    slvt_share = 100.0 * total["slvt"] / total["cells"]
    hold_share = 100.0 * total["hold_area"] / total["area"]
    judge("slvt_share", slvt_share <= SLVT_SHARE_MAX,
          f"{slvt_share:.2f}% of {total['cells']} cells are SLVT, at most {SLVT_SHARE_MAX:.0f}%")
    judge("hold_buffer_area", hold_share < HOLD_AREA_MAX,
          f"{total['holds']} hold buffers take {hold_share:.2f}% of {total['area']:.0f} um2 of cells, "
          f"under {HOLD_AREA_MAX:.0f}%")


# =============================================================================
# Clock gating: flops behind a clock gate, through the clock tree's repeaters
# =============================================================================

def driver_of(design, masters, net):
    for component_name, pin in design.nets.get(net, []):
        if component_name == "PIN":
            continue
        master = masters[design.components[component_name].master]
        if master.pins.get(pin) == "OUTPUT":
            return component_name
    return None


def sinks_behind(design, masters, net, seen):
    sinks = 0
    for component_name, pin in design.nets.get(net, []):
        if component_name == "PIN" or component_name in seen:
            continue
        master_name = design.components[component_name].master
        if masters[master_name].pins.get(pin) != "INPUT":
            continue
        if not REPEATER.match(master_name):
            sinks += 1
            continue
        seen.add(component_name)
        for output, direction in masters[master_name].pins.items():
            next_net = design.pin_of.get((component_name, output))
            if direction == "OUTPUT" and next_net is not None:
                sinks += sinks_behind(design, masters, next_net, seen)
    return sinks


def gating_figures(design, masters):
    flops = gated = 0
    for name, component in design.components.items():
        if not FLOP.match(component.master) or name.startswith(SPARE_PREFIX):
            continue
        flops += 1
        net = design.pin_of.get((name, "CLK"))
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            source = driver_of(design, masters, net)
            if source is None:
                break
            master_name = design.components[source].master
            if CLOCK_GATE.match(master_name):
                gated += 1
                break
            if not REPEATER.match(master_name):
                break
            net = design.pin_of.get((source, "A"))
    gate_loads = {}
    for name, component in design.components.items():
        if CLOCK_GATE.match(component.master):
            net = design.pin_of.get((name, "GCLK"))
            gate_loads[name] = 0 if net is None else sinks_behind(design, masters, net, set())
    return flops, gated, gate_loads


def check_gating(top, slice_, masters):
    levels = {"top": gating_figures(top, masters), "slice": gating_figures(slice_, masters)}
    idle = []
    for level, (flops, gated, gate_loads) in levels.items():
        figure(f"flops_{level}", flops)
        figure(f"clock_gates_{level}", len(gate_loads))
        figure(f"flops_gated_{level}_pct", f"{100.0 * gated / max(flops, 1):.2f}")
        idle += [f"{level} {name}" for name, loads in gate_loads.items() if loads == 0]
    flops = levels["top"][0] + SLICES * levels["slice"][0]
    gated = levels["top"][1] + SLICES * levels["slice"][1]
    gates = len(levels["top"][2]) + SLICES * len(levels["slice"][2])
    figure("flops_gated_design_pct", f"{100.0 * gated / max(flops, 1):.2f}")
    judge("clock_gates", gates > 0 and not idle,
          f"{gates} clock gates clock {gated} of {flops} flops"
          + (f"; gates that clock nothing: {', '.join(idle[:4])}" if idle else ""))


# =============================================================================
# Scan chains, traced through the nets of both levels
# =============================================================================

def check_chains(top, slice_, masters):
    lengths = []
    broken = []
    chains = design_chains(top, slice_, masters)
    for index, chain in sorted(chains.items()):
        if chain.fault or not chain.flops:
            broken.append(f"scan_in[{index}] {chain.fault or 'holds no flop'}")
            continue
        lengths.append(len(chain.flops))
        print(f"chain scan_in[{index}] to {chain.output}: {len(chain.flops)} flops")
    figure("scan_chains", len(lengths))
    judge("scan_chain_count", 0 < len(lengths) <= CHAINS_MAX and not broken,
          f"{len(lengths)} chains with flops, at most {CHAINS_MAX}"
          + (f"; not traced: {'; '.join(broken[:4])}" if broken else ""))
    if not lengths:
        judge("scan_chain_balance", False, "no chain traced")
        return chains
    balance = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
    figure("scan_chain_flops_min", min(lengths))
    figure("scan_chain_flops_max", max(lengths))
    figure("scan_chain_balance_pct", f"{balance:.2f}")
    judge("scan_chain_balance", balance <= CHAIN_BALANCE_MAX,
          f"chains of {min(lengths)} to {max(lengths)} flops differ by {balance:.2f}% of the longest, "
          f"at most {CHAIN_BALANCE_MAX:.0f}%")
    return chains


# =============================================================================
# Channels between the partitions and macros of the top
# =============================================================================

def boxes_of(design, masters, which):
    boxes = {}
    for component in design.components.values():
        master = masters[component.master]
        if which(master):
            width, height = footprint(component, master)
            boxes[component.name] = (component.x, component.y, component.x + width, component.y + height)
    return boxes


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_channels(top, masters):
    macros = boxes_of(top, masters, lambda master: master.is_block)
    cells = [(box, masters[top.components[name].master].name)
             for name, box in boxes_of(top, masters, lambda master: not master.is_block
                                       and not master.is_physical).items()
             if not name.startswith(SPARE_PREFIX)]
    gaps = []
    names = sorted(macros)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = macros[first], macros[second]
            for axis in (0, 1):
                other = 1 - axis
                span = overlap(a[other], a[other + 2], b[other], b[other + 2])
                if span <= 0:
                    continue
                low, high = (a, b) if a[axis] < b[axis] else (b, a)
                width = high[axis] - low[axis + 2]
                if width <= 0:
                    continue
                # Other macros inside the gap split it along its length.
                pieces = [(max(a[other], b[other]), min(a[other + 2], b[other + 2]))]
                for name, box in macros.items():
                    if name in (first, second):
                        continue
                    if overlap(box[axis], box[axis + 2], low[axis + 2], high[axis]) <= 0:
                        continue
                    split = []
                    for start, end in pieces:
                        if box[other] > start:
                            split.append((start, min(end, box[other])))
                        if box[other + 2] < end:
                            split.append((max(start, box[other + 2]), end))
                    pieces = [(start, end) for start, end in split if end - start > 0]
                for start, end in pieces:
                    gap = [0.0] * 4
                    gap[axis], gap[axis + 2] = low[axis + 2], high[axis]
                    gap[other], gap[other + 2] = start, end
                    gaps.append((first, second, width, end - start, tuple(gap)))

    # A gap under the limit is a channel. A wider one must be a region that
    # the top's logic fills, or it is a channel that wastes area.
    channels = 0
    widest = 0.0
    misses = []
    for first, second, width, span, gap in gaps:
        area = (gap[2] - gap[0]) * (gap[3] - gap[1])
        logic = 0.0
        for box, master_name in cells:
            if REPEATER.match(master_name):
                continue
            dx = overlap(box[0], box[2], gap[0], gap[2])
            dy = overlap(box[1], box[3], gap[1], gap[3])
            if dx > 0 and dy > 0:
                logic += dx * dy
        fill = logic / area
        if width < CHANNEL_MAX_UM:
            kind = "channel"
            channels += 1
            widest = max(widest, width)
        elif fill >= LOGIC_FILL_MIN:
            kind = "logic region"
        else:
            kind = "wide channel"
            misses.append(f"{first} / {second} {width:.2f} um with {100.0 * fill:.0f}% logic")
        print(f"gap {first} / {second}: {width:.2f} um wide, {span:.2f} um long, "
              f"{100.0 * fill:.0f}% logic cells, {kind}")
    figure("channels", channels)
    figure("channel_width_max_um", f"{widest:.2f}")
    judge("channel_width", not misses,
          f"{channels} channels under {CHANNEL_MAX_UM:.0f} um, the widest {widest:.2f} um"
          + (f"; wider and not filled with logic: {', '.join(misses)}" if misses else
             "; every wider gap holds logic"))


# =============================================================================
# Slice utilization, as sign-off counts it
# =============================================================================

def check_utilization(slice_, masters, sites):
    lower_x, lower_y, upper_x, upper_y = core_box(slice_, sites)
    used = 0.0
    for component in slice_.components.values():
        master = masters[component.master]
        if re.match(r"^(FILLER|DECAP)", master.name):
            continue
        used += master.area
    utilization = 100.0 * used / ((upper_x - lower_x) * (upper_y - lower_y))
    figure("slice_utilization_pct", f"{utilization:.2f}")
    judge("slice_utilization", abs(utilization - SLICE_UTILIZATION) <= UTILIZATION_BAND,
          f"cells, taps and banks take {utilization:.2f}% of the core, "
          f"{SLICE_UTILIZATION:.0f} +- {UTILIZATION_BAND:.0f}%")


# =============================================================================
# Spare cells: clusters, area share, reach and scan
# =============================================================================

def read_settings(path, overrides):
    # Each spare setting must have its own plain line, so that a plan figure
    # that was left out stops the check instead of taking a default.
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
    values = {}
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) < 2 or words[0] != "set" or words[1] not in SPARE_SETTINGS:
                continue
            found = pattern.match(line.strip())
            if found is None:
                raise InputError(f"{path}:{number}: unparsed line")
            if found.group(1) in values:
                raise InputError(f"{path}:{number}: {found.group(1)} is set twice")
            values[found.group(1)] = found.group(2)
    for name, value in overrides:
        if name not in SPARE_SETTINGS:
            raise InputError(f"--set {name}: no such spare setting")
        if name in values:
            values[name] = value
    missing = [name for name in SPARE_SETTINGS if name not in values]
    if missing:
        raise InputError(f"{path}: no line 'set {missing[0]}'" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    plan = {}
    for name, kind in SPARE_SETTINGS.items():
        try:
            plan[name] = kind(values[name])
        except ValueError:
            raise InputError(f"{path}: {name} is '{values[name]}', not a number") from None
    if plan["spare_pitch"] <= 0 or plan["spare_share_min"] > plan["spare_share_max"]:
        raise InputError(f"{path}: spare pitch {plan['spare_pitch']}, share {plan['spare_share_min']} "
                         f"to {plan['spare_share_max']}%")
    return plan


def read_mix(path, masters):
    pattern = re.compile(r"^set\s+(spare_mix|spare_ties)\s+\{([^{}]*)\}\s*$")
    lists = {}
    with open_text(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if len(words) < 2 or words[0] != "set" or words[1] not in ("spare_mix", "spare_ties"):
                continue
            found = pattern.match(line.strip())
            items = found.group(2).split() if found else []
            if not items or len(items) % 2 or not all(count.isdigit() and int(count) > 0 for count in items[1::2]):
                raise InputError(f"{path}:{number}: unparsed line")
            if found.group(1) in lists:
                raise InputError(f"{path}:{number}: {found.group(1)} is set twice")
            lists[found.group(1)] = Counter(dict(zip(items[0::2], map(int, items[1::2]))))
    for name in ("spare_mix", "spare_ties"):
        if name not in lists:
            raise InputError(f"{path}: no line 'set {name}'")
        unknown = [master for master in lists[name] if master not in masters]
        if unknown:
            raise InputError(f"{path}: no LEF for {', '.join(unknown)}")
    if not all(TIE.match(master) for master in lists["spare_ties"]):
        raise InputError(f"{path}: spare_ties holds a cell that is not a tie cell")
    return lists["spare_mix"], lists["spare_ties"]


def centre(component, master):
    width, height = footprint(component, master)
    return component.x + width / 2, component.y + height / 2


def cluster_centre(members, masters):
    boxes = []
    for component in members:
        width, height = footprint(component, masters[component.master])
        boxes.append((component.x, component.y, component.x + width, component.y + height))
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def farthest_cell(cells, centres, bin_size):
    # Cluster centres are binned on the plan's pitch. The bins around a cell
    # are searched ring by ring: a centre beyond ring r lies at least
    # r * bin_size away, so the search stops once the best is that close.
    bins = defaultdict(list)
    for index, (x, y) in centres.items():
        bins[(math.floor(x / bin_size), math.floor(y / bin_size))].append((x, y, index))
    low_x = min(key[0] for key in bins)
    high_x = max(key[0] for key in bins)
    low_y = min(key[1] for key in bins)
    high_y = max(key[1] for key in bins)
    worst = (-1.0, None, None)
    for name, x, y in cells:
        column, row = math.floor(x / bin_size), math.floor(y / bin_size)
        last_ring = max(column - low_x, high_x - column, row - low_y, high_y - row)
        best = (math.inf, None)
        for ring in range(last_ring + 1):
            if ring == 0:
                keys = [(column, row)]
            else:
                keys = [(column + step, row - ring) for step in range(-ring, ring + 1)] + \
                       [(column + step, row + ring) for step in range(-ring, ring + 1)] + \
                       [(column - ring, row + step) for step in range(1 - ring, ring)] + \
                       [(column + ring, row + step) for step in range(1 - ring, ring)]
            for key in keys:
                for centre_x, centre_y, index in bins.get(key, ()):
                    distance = abs(x - centre_x) + abs(y - centre_y)
                    if distance < best[0]:
                        best = (distance, index)
            if best[0] <= ring * bin_size:
                break
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
    return worst


def tie_faults(design, masters, index, members, ties):
    faults = []
    held = Counter(component.master for component in members if TIE.match(component.master))
    faults += [f"spare_{index} has {held[master]} of {count} {master}" for master, count in ties.items()
               if held[master] < count]
    own = {component.name for component in members if TIE.match(component.master)}
    low = {component.name for component in members if TIE_LOW.match(component.master)}
    for component in members:
        if TIE.match(component.master):
            continue
        for pin, direction in masters[component.master].pins.items():
            net = design.pin_of.get((component.name, pin))
            if direction == "OUTPUT" and net is not None:
                faults.append(f"{component.name}/{pin} drives {net}")
            elif direction == "INPUT":
                clock = FLOP.match(component.master) and pin == "CLK"
                wanted = low if clock else own
                sources = {name for name, _ in design.nets.get(net, [])} if net is not None else set()
                if not sources & wanted:
                    faults.append(f"{component.name}/{pin} is not on a {'low ' if clock else ''}tie of spare_{index}")
    return faults


def check_spare_level(level, design, masters, plan, mix, ties):
    clusters = defaultdict(list)
    misnamed = []
    for component in design.components.values():
        if not component.name.startswith(SPARE_PREFIX):
            continue
        found = SPARE_NAME.match(component.name)
        if found is None:
            misnamed.append(component.name)
        else:
            clusters[int(found.group(1))].append(component)
    spares = [component for members in clusters.values() for component in members]
    spare_area = sum(masters[component.master].area for component in spares) + \
        sum(masters[design.components[name].master].area for name in misnamed)
    standard_area = cell_figures(design, masters)["area"]

    # Clusters and their mix
    complete = {}
    incomplete = []
    for index, members in sorted(clusters.items()):
        held = Counter(component.master for component in members)
        short = [f"{held[master]} of {count} {master}" for master, count in mix.items() if held[master] < count]
        if not all(component.placed for component in members):
            short.append("unplaced cells")
        if short:
            incomplete.append(f"spare_{index} has {', '.join(short)}")
        else:
            complete[index] = cluster_centre(members, masters)
    figure(f"spare_cells_{level}", len(spares) + len(misnamed))
    figure(f"spare_clusters_{level}", len(clusters))
    figure(f"spare_clusters_complete_{level}", len(complete))
    faults = incomplete + [f"{name} is not named spare_<cluster>_<index>" for name in misnamed]
    judge(f"spare_clusters {level}", len(clusters) >= plan["spare_clusters"] and not faults,
          f"{len(clusters)} clusters of {len(spares)} cells, {len(complete)} with the whole mix, "
          f"at least {plan['spare_clusters']} planned"
          + (f"; {len(faults)} faults: {'; '.join(faults[:4])}" if faults else ""))

    # Area share
    share = 100.0 * spare_area / standard_area if standard_area > 0 else 0.0
    figure(f"spare_area_{level}_um2", f"{spare_area:.3f}")
    figure(f"spare_share_{level}_pct", f"{share:.2f}")
    judge(f"spare_share {level}", plan["spare_share_min"] <= share <= plan["spare_share_max"],
          f"spares take {spare_area:.1f} um2, {share:.2f}% of {standard_area:.0f} um2 of standard cells, "
          f"{plan['spare_share_min']:g} to {plan['spare_share_max']:g}%")

    # Tie cells and open outputs
    faults = [fault for index, members in sorted(clusters.items())
              for fault in tie_faults(design, masters, index, members, ties)]
    text = f"every spare input of {len(clusters)} clusters is on a tie cell of its own cluster, " \
           "every flop clock on a low tie, every output open"
    if faults:
        text = f"{len(faults)} faults in {len(clusters)} clusters: {'; '.join(faults[:4])}"
    judge(f"spare_ties {level}", bool(clusters) and not faults, text if clusters else "no spare cells")

    # Reach from the logic cells
    cells = []
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block or master.is_physical or TIE.match(master.name) or \
                component.name.startswith(SPARE_PREFIX):
            continue
        cells.append((component.name, *centre(component, master)))
    if not complete or not cells:
        judge(f"spare_reach {level}", False, "no complete cluster" if cells else "no logic cells")
    else:
        distance, name, index = farthest_cell(cells, complete, plan["spare_pitch"])
        x, y = centre(design.components[name], masters[design.components[name].master])
        figure(f"spare_reach_{level}_um", f"{distance:.2f}")
        judge(f"spare_reach {level}", distance <= plan["spare_reach"],
              f"the farthest of {len(cells)} logic cells, {name} at ({x:.2f}, {y:.2f}), "
              f"lies {distance:.2f} um from the centre of spare_{index}, at most {plan['spare_reach']:g} um")
    flops = [component.name for component in spares if FLOP.match(component.master)]
    return len(spares) + len(misnamed), len(clusters), flops


def check_spares(top, slice_, masters, plans, mix, ties, flat_chains):
    figure("spare_mix_cells", sum(mix.values()) + sum(ties.values()))
    counts = {}
    for level, design in (("top", top), ("slice", slice_)):
        counts[level] = check_spare_level(level, design, masters, plans[level], mix, ties)
    figure("spare_cells_design", counts["top"][0] + SLICES * counts["slice"][0])
    figure("spare_clusters_design", counts["top"][1] + SLICES * counts["slice"][1])

    # No spare in a scan chain, at the slice's own level or flat
    chains = {"slice": chains_of(slice_, masters), "flat": flat_chains}
    found = []
    broken = []
    for level, level_chains in chains.items():
        for index, chain in sorted(level_chains.items()):
            if chain.fault:
                broken.append(f"{level} scan_in[{index}]")
            found += [f"{flop} in {level} scan_in[{index}]" for flop in chain.flops
                      if flop.rsplit("/", 1)[-1].startswith(SPARE_PREFIX)]
    spare_flops = len(counts["top"][2]) + SLICES * len(counts["slice"][2])
    traced = sum(len(level_chains) for level_chains in chains.values())
    text = f"none of the {traced} chains of the slice and of the flat design holds one of {spare_flops} spare flops"
    if found:
        text = f"{len(found)} spares in chains: {'; '.join(found[:4])}"
    if broken:
        text += f"; chains not traced: {', '.join(broken[:4])}"
    judge("spare_scan", traced > 0 and not found and not broken, text)


# =============================================================================
# Clock skew from the flat timing sessions
# =============================================================================

def check_skew(paths):
    if not paths:
        judge("clock_skew", False, "no flat timing session was given")
    clocks = {}
    for path in paths:
        text = Path(path).read_text() if Path(path).is_file() else ""
        found = False
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split()
            if not words or words[0] != "SKEW":
                if "FAIL" in line:
                    judge(f"clock_skew {Path(path).stem}", False, line.strip())
                    found = True
                continue
            if len(words) != 8:
                raise InputError(f"{path}:{number}: unparsed line")
            _, mode, corner, clock, sinks, earliest, latest, skew = words
            clocks[(mode, corner, clock)] = (int(sinks), float(earliest), float(latest), float(skew))
            found = True
        if not found:
            errors = [line.strip() for line in text.splitlines() if line.startswith("Error")]
            judge(f"clock_skew {Path(path).stem}", False,
                  f"no skew measured{': ' + errors[-1] if errors else ''} (see {path})")
    for (mode, corner, clock), (sinks, earliest, latest, skew) in sorted(clocks.items()):
        figure(f"clock_skew_{mode}_{corner}_{clock}_ns", f"{skew:.4f}")
        judge(f"clock_skew {mode} {corner} {clock}", sinks > 0 and skew <= SKEW_MAX_NS,
              f"{sinks} registers clocked from {earliest:.4f} to {latest:.4f} ns, "
              f"skew {skew:.4f} ns, at most {SKEW_MAX_NS:.3f}")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--top-settings", required=True)
    parser.add_argument("--slice-settings", required=True)
    parser.add_argument("--spares", required=True, help="the cluster mix, spare_mix and spare_ties")
    parser.add_argument("--set", action="append", default=[], metavar="LEVEL.NAME=VALUE",
                        help="replace one spare setting of a level")
    parser.add_argument("--skew", nargs="*", default=[])
    args = parser.parse_args()

    try:
        overrides = {level: [] for level in LEVELS}
        for item in args.set:
            found = re.match(r"^(top|slice)\.(\w+)=(\S+)$", item)
            if found is None:
                raise InputError(f"--set {item}: not LEVEL.NAME=VALUE")
            overrides[found.group(1)].append((found.group(2), found.group(3)))
        plans = {"top": read_settings(args.top_settings, overrides["top"]),
                 "slice": read_settings(args.slice_settings, overrides["slice"])}
        masters, sites = read_lefs(args.lefs)
        mix, ties = read_mix(args.spares, masters)
        top = read_def(args.top_def, with_nets=True)
        slice_ = read_def(args.slice_def, with_nets=True)
        print(f"targets: top {args.top_def}, slice {args.slice_def}")
        check_cells(top, slice_, masters)
        check_gating(top, slice_, masters)
        chains = check_chains(top, slice_, masters)
        check_channels(top, masters)
        check_utilization(slice_, masters, sites)
        check_spares(top, slice_, masters, plans, mix, ties, chains)
        check_skew(args.skew)
    except InputError as error:
        print(f"targets: FAIL {error}")
        sys.exit(1)

    if not results or not all(results):
        print(f"targets: FAIL {results.count(False)} of {len(results)} targets missed")
        sys.exit(1)
    print(f"targets: PASS all {len(results)} targets")


if __name__ == "__main__":
    main()
