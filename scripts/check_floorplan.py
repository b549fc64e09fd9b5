#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : placed slice against its floorplan and scan targets
# =============================================================================
"""Exits 1 on a miss against the floorplan and scan targets, 2 on an input
that can't be read.

Usage: check_floorplan.py --def PLACED.def --settings settings.tcl --lef LEF.. [--limits TOML] [--set NAME=VALUE]
"""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_settings(path, overrides):
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\S+)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    for item in overrides:
        name, _, value = item.partition("=")
        if name not in settings:
            raise Unreadable(f"--set {name}: no such setting")
        settings[name] = value
    return settings


def read_lefs(paths):
    """Size and class of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": 0.0, "height": 0.0}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not masters:
        raise Unreadable("no LEF macro read")
    return masters


def def_statements(text, section):
    body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not body:
        return []
    return [statement.strip() for statement in body.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    components = {}
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", statement)
        if not place:
            raise Unreadable(f"unparsed component: {statement[:80]}")
        entry = {"master": words[2], "status": place.group(1)}
        if place.group(2) is not None:
            entry.update(x=int(place.group(2)) / scale, y=int(place.group(3)) / scale, orient=place.group(4))
        components[words[1]] = entry
    design["components"] = components

    pins = {}
    for statement in def_statements(text, "PINS"):
        words = statement.split()
        use = re.search(r"\+ USE (\w+)", statement)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not layers or not places:
            raise Unreadable(f"pin {words[1]} has no shape or place")
        shapes = []
        for (layer, *box), (x, y, _) in zip(layers, places):
            lx, ly, ux, uy = (int(value) for value in box)
            shapes.append((layer, (int(x) + lx) / scale, (int(y) + ly) / scale, (int(x) + ux) / scale, (int(y) + uy) / scale))
        pins[words[1]] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    design["pins"] = pins

    nets = {}
    for statement in def_statements(text, "NETS"):
        name = statement.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    design["nets"] = nets
    design["wire_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", text.split("\nNETS", 1)[-1]))
    return design


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
def core_of(settings, design):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    margin_x = float(settings["core_margin_x"])
    margin_y = float(settings["core_margin_y"])
    return die_lx + margin_x, die_ly + margin_y, die_ux - margin_x, die_uy - margin_y


def check_outline(settings, design, misses):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    for name, value in (("die_width", die_ux - die_lx), ("die_height", die_uy - die_ly)):
        if abs(value - float(settings[name])) > 0.001:
            misses.append(f"outline: {name} is {value:.3f} um, the settings give {settings[name]}")


def check_utilization(settings, design, masters, misses, notes):
    core_lx, core_ly, core_ux, core_uy = core_of(settings, design)
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            misses.append(f"utilization: no LEF for {component['master']} ({name})")
            continue
        if master["class"].startswith("CORE") and "SPACER" not in master["class"] or master["class"] == "BLOCK":
            area += master["width"] * master["height"]
    utilization = 100.0 * area / ((core_ux - core_lx) * (core_uy - core_ly))
    target = float(settings["utilization_target"])
    tolerance = float(settings["utilization_tolerance"])
    notes.append(f"utilization {utilization:.1f}% of the core (target {target} +- {tolerance})")
    if abs(utilization - target) > tolerance:
        misses.append(f"utilization: {utilization:.1f}% is outside {target} +- {tolerance}%")


def banks_of(settings, design):
    banks = [(name, component) for name, component in design["components"].items()
             if component["master"] == settings["bank_master"]]
    return sorted(banks, key=lambda bank: bank[1].get("x", 0.0))


def check_banks(settings, design, masters, misses, notes):
    banks = banks_of(settings, design)
    pairs = int(settings["bank_pairs"])
    if len(banks) != 2 * pairs:
        misses.append(f"banks: {len(banks)} found, {2 * pairs} expected")
        return
    master = masters[settings["bank_master"]]
    width, height = master["width"], master["height"]
    _, _, _, core_uy = core_of(settings, design)
    halo = float(settings["bank_halo"])
    for index, (name, bank) in enumerate(banks):
        wanted = "N" if index % 2 == 0 else "FN"
        if bank["status"] not in ("FIXED", "FIRM"):
            misses.append(f"banks: {name} is {bank['status']}")
        if bank.get("orient") != wanted:
            misses.append(f"banks: {name} stands {bank.get('orient')}, {wanted} expected (pins facing its gap)")
        if abs(bank["y"] + height - core_uy) > 0.27:
            misses.append(f"banks: {name} is not against the north edge of the core")
        if index % 2 == 1:
            left = banks[index - 1][1]
            if abs(left["x"] + width - bank["x"]) > 0.001:
                misses.append(f"banks: {banks[index - 1][0]} and {name} are not back to back")
    gaps = [banks[2 * pair][1]["x"] - (banks[2 * pair - 1][1]["x"] + width) for pair in range(1, pairs)]
    if gaps and min(gaps) < 2 * halo:
        misses.append(f"banks: a pin-access gap of {min(gaps):.2f} um is under two halos")
    notes.append("banks: " + ", ".join(f"{bank['orient']}@{bank['x']:.1f}" for _, bank in banks))

    # Keep-out: nothing but the banks inside a bank's halo
    boxes = [(bank["x"] - halo, bank["y"] - halo, bank["x"] + width + halo, bank["y"] + height + halo)
             for _, bank in banks]
    intruders = []
    for name, component in design["components"].items():
        if component["master"] == settings["bank_master"] or "x" not in component:
            continue
        cell = masters.get(component["master"])
        if cell is None:
            continue
        lx, ly = component["x"], component["y"]
        ux, uy = lx + cell["width"], ly + cell["height"]
        for box in boxes:
            if lx < box[2] - 1e-6 and box[0] < ux - 1e-6 and ly < box[3] - 1e-6 and box[1] < uy - 1e-6:
                intruders.append(name)
                break
    if intruders:
        misses.append(f"halos: {len(intruders)} cells inside a bank's halo, such as {intruders[0]}")


def check_pins(settings, design, misses, notes):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    edge = settings["pin_edge"]
    layer = settings["pin_layer"]
    supply_layer = settings["supply_pin_layer"]
    wrong_side, wrong_layer, supplies = [], [], 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies += 1
            if any(shape[0] != supply_layer for shape in pin["shapes"]):
                misses.append(f"pins: supply {name} has shapes off {supply_layer}")
            continue
        _, lx, ly, ux, uy = pin["shapes"][0]
        touches = {"south": ly <= die_ly + 1e-6, "north": uy >= die_uy - 1e-6,
                   "west": lx <= die_lx + 1e-6, "east": ux >= die_ux - 1e-6}
        if not touches[edge]:
            wrong_side.append(name)
        if pin["shapes"][0][0] != layer:
            wrong_layer.append(name)
    if wrong_side:
        misses.append(f"pins: {len(wrong_side)} signal pins off the {edge} edge, such as {wrong_side[0]}")
    if wrong_layer:
        misses.append(f"pins: {len(wrong_layer)} signal pins off {layer}, such as {wrong_layer[0]}")
    if supplies < 2:
        misses.append("pins: the supplies are not brought out as block pins")
    notes.append(f"pins: {len(design['pins']) - supplies} signal pins on the {edge} edge, {supplies} supply pins")


def check_chains(settings, design, misses, notes):
    """Follow each chain from its scan_in pin through SI and QN, across buffers."""
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    if not scan_flops:
        misses.append("scan: no scan flops in the placed slice")
        return
    drivers, loads = {}, defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                (drivers.__setitem__(net, ("PIN", pin)) if pin.startswith("scan_in") else loads[net].append(("PIN", pin)))
            elif instance in scan_flops and pin == "QN":
                drivers[net] = (instance, pin)
            elif pin in ("Y",):
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def source_of(net):
        seen = 0
        while net in drivers and seen < 8:
            instance, pin = drivers[net]
            if instance == "PIN" or pin == "QN":
                return drivers[net]
            net = net_of.get((instance, "A"))
            seen += 1
        return None

    successor = {}
    stitched = 0
    for flop in scan_flops:
        source = source_of(net_of.get((flop, "SI")))
        if source is None:
            continue
        if source[0] == "PIN" or (source[1] == "QN" and net_of.get((flop, "SI")) != net_of.get((flop, "D"))):
            successor[source] = flop
            stitched += 1
    if not stitched:
        notes.append(f"scan: {len(scan_flops)} scan flops, chains not stitched yet")
        return
    lengths = []
    for start in sorted(source for source in successor if source[0] == "PIN"):
        length, flop = 0, successor[start]
        while flop is not None and length <= len(scan_flops):
            length += 1
            flop = successor.get((flop, "QN"))
        lengths.append(length)
    wanted = int(settings["scan_chains"])
    notes.append(f"scan: {len(lengths)} chains, lengths {min(lengths)} to {max(lengths)}")
    if len(lengths) != wanted:
        misses.append(f"scan: {len(lengths)} chains, {wanted} expected")
    if sum(lengths) != len(scan_flops):
        misses.append(f"scan: chains hold {sum(lengths)} of {len(scan_flops)} scan flops")
    balance = float(settings["scan_balance"])
    if lengths and (max(lengths) - min(lengths)) > balance * max(lengths):
        misses.append(f"scan: chain lengths {min(lengths)} to {max(lengths)} differ by over {balance:.0%}")


def check_layers(settings, design, limits, misses, notes):
    top = settings["signal_layer_top"]
    supply = settings["supply_pin_layer"]
    routing = limits.get("routing", {})
    if routing.get("top_layer") and LAYER_ORDER.index(top) > LAYER_ORDER.index(routing["top_layer"]):
        misses.append(f"layers: signals may reach {top}, the limit is {routing['top_layer']}")
    if routing.get("top_supply_layer") and supply != routing["top_supply_layer"]:
        misses.append(f"layers: supplies come out on {supply}, the limit is {routing['top_supply_layer']}")
    for layer in design["wire_layers"]:
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top):
            misses.append(f"layers: signal wires on {layer}, above {top}")
    notes.append(f"layers: signals {settings['signal_layer_bottom']} to {top}, supply pins on {supply}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check a placed slice against its floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limits", default="signoff/bgs_slice.limits.toml")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="replace one setting, as for a trial")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, args.set)
        masters = read_lefs(args.lef)
        design = read_def(args.def_file)
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, Unreadable, tomllib.TOMLDecodeError, KeyError, ValueError) as error:
        print(f"check_floorplan: can't read the inputs: {error}")
        return 2

    misses, notes = [], []
    try:
        check_outline(settings, design, misses)
        check_utilization(settings, design, masters, misses, notes)
        check_banks(settings, design, masters, misses, notes)
        check_pins(settings, design, misses, notes)
        check_chains(settings, design, misses, notes)
        check_layers(settings, design, limits, misses, notes)
    except KeyError as error:
        print(f"check_floorplan: setting or object missing: {error}")
        return 2

    for note in notes:
        print(f"note: {note}")
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"check_floorplan: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
