#!/usr/bin/env python3
# =============================================================================
# scan_trace.py : scan chains traced through the nets of both levels
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import InputError, read_def, read_lefs  # noqa: E402

SCAN_FLOP    = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF|DLL|DHL)")
INVERTING    = re.compile(r"^(INV|CKINV)")
BLOCK        = "bgs_slice"


class ChainError(Exception):
    pass


class Chain:
    def __init__(self):
        self.flops = []
        self.inversions = 0
        self.output = ""
        self.fault = ""


def next_stops(design, masters, net, block_master, seen):
    # chain pins reached from a net through buffers, inverters and latches,
    # each with the inversions on the way
    stops = []
    for component_name, pin in design.nets.get(net, []):
        if component_name == "PIN":
            if pin.startswith("scan_out"):
                stops.append(("port", pin, 0))
            continue
        component = design.components.get(component_name)
        if component is None:
            raise ChainError(f"net {net} names an unknown component {component_name}")
        master_name = component.master
        if SCAN_FLOP.match(master_name) and pin == "SI":
            stops.append(("flop", component_name, 0))
        elif master_name == block_master and pin.startswith("scan_in"):
            stops.append(("block", (component_name, pin), 0))
        elif PASS_THROUGH.match(master_name) and masters[master_name].pins.get(pin) == "INPUT":
            if component_name in seen:
                continue
            seen.add(component_name)
            inverted = 1 if INVERTING.match(master_name) else 0
            for output, direction in masters[master_name].pins.items():
                next_net = design.pin_of.get((component_name, output))
                if direction != "OUTPUT" or next_net is None:
                    continue
                for kind, where, inversions in next_stops(design, masters, next_net, block_master, seen):
                    stops.append((kind, where, inversions + inverted))
    return stops


def trace(design, masters, start_net, block_chains, prefix=""):
    chain = Chain()
    net = start_net
    visited = set()
    while True:
        if net in visited:
            raise ChainError(f"loop at net {net}")
        visited.add(net)
        stops = next_stops(design, masters, net, BLOCK if block_chains else "", set())
        if len(stops) != 1:
            found = ", ".join(f"{kind} {where}" for kind, where, _ in stops[:4]) or "nothing"
            raise ChainError(f"net {net} leads to {found}")
        kind, where, inversions = stops[0]
        chain.inversions += inversions
        if kind == "port":
            chain.output = where
            return chain
        if kind == "flop":
            # SDFH has QN only, so each flop inverts
            chain.flops.append(prefix + where.replace("\\", ""))
            chain.inversions += 1
            net = design.pin_of.get((where, "QN"))
            if net is None:
                raise ChainError(f"{where} has no net on QN")
            continue
        component_name, pin = where
        found = re.match(r"^scan_in\[(\d+)\]$", pin)
        inner = block_chains.get(int(found.group(1))) if found else None
        if inner is None or inner.fault:
            raise ChainError(f"{component_name} has no whole chain from {pin}")
        chain.flops.extend(f"{component_name}/{flop}" for flop in inner.flops)
        chain.inversions += inner.inversions
        net = design.pin_of.get((component_name, inner.output))
        if net is None:
            raise ChainError(f"{component_name} {inner.output} has no net")


def chains_of(design, masters, block_chains=None):
    chains = {}
    for pin_name in sorted(design.pins):
        found = re.match(r"^scan_in\[(\d+)\]$", pin_name)
        if not found:
            continue
        index = int(found.group(1))
        net = design.pin_of.get(("PIN", pin_name))
        if net is None:
            chains[index] = Chain()
            chains[index].fault = "scan_in is not connected"
            continue
        try:
            chains[index] = trace(design, masters, net, block_chains or {})
        except ChainError as error:
            chains[index] = Chain()
            chains[index].fault = str(error)
    return chains


def design_chains(top, slice_design, masters, level="flat"):
    # flat: the top's chains, each slice chain counted where the top passes it;
    # top: the same with each slice chain cut down to the one register of the
    # slice stub; slice: the slice's own chains
    slice_chains = chains_of(slice_design, masters)
    if level == "slice":
        return slice_chains
    if level == "top":
        for index, chain in slice_chains.items():
            if chain.fault:
                continue
            if chain.output != f"scan_out[{index}]":
                chain.fault = f"ends at {chain.output}, and the slice stub passes scan_in[{index}] to scan_out[{index}]"
            chain.flops = [f"scan_stub[{index}]"]
            chain.inversions = 0
    return chains_of(top, masters, slice_chains)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--level", choices=["flat", "top", "slice"], default="flat")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        masters, _ = read_lefs(args.lefs)
        chains = design_chains(read_def(args.top_def, with_nets=True),
                               read_def(args.slice_def, with_nets=True), masters, args.level)
    except InputError as error:
        sys.exit(f"scan_trace: FAIL {error}")
    broken = [f"scan_in[{index}]: {chain.fault}" for index, chain in sorted(chains.items()) if chain.fault]
    if broken:
        sys.exit("scan_trace: FAIL " + "; ".join(broken[:4]))
    with open(args.output, "w") as output:
        output.write(f"# Written by scan_trace.py from {args.top_def} and {args.slice_def}, {args.level} level\n")
        output.write("# chain flops inversions: then the flops from scan_in to scan_out\n")
        for index, chain in sorted(chains.items()):
            output.write(f"{index} {len(chain.flops)} {chain.inversions} {' '.join(chain.flops)}\n")
    print(f"scan_trace: {args.level} level, {len(chains)} chains of {min(len(chain.flops) for chain in chains.values())} to "
          f"{max(len(chain.flops) for chain in chains.values())} flops")


if __name__ == "__main__":
    main()
