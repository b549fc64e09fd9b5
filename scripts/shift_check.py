#!/usr/bin/env python3
# =============================================================================
# shift_check.py : chain lengths and contents from the shift simulation
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

# chains of the top and of each slice, from the design's package
split = {"top": 0, "slice": 0, "level": "flat"}
PATTERN_BITS = 32


def fail(message):
    sys.exit(f"shift-sim: FAIL {message}")


def design_chain_count(package, level):
    text = Path(package).read_text()
    top = re.search(r"TOP_CHAINS\s*=\s*(\d+)\s*;", text)
    slice_ = re.search(r"SLICE_CHAINS\s*=\s*(\d+)\s*;", text)
    if not top or not slice_:
        fail(f"no TOP_CHAINS or SLICE_CHAINS in {package}")
    split["top"], split["slice"], split["level"] = int(top.group(1)), int(slice_.group(1)), level
    if level == "slice":
        return split["slice"]
    return split["top"] + 4 * split["slice"]


def read_chain_list(path):
    # one line a chain: index, flops, inversions, then the flop names
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 3 or not all(field.isdigit() for field in fields[:3]):
            fail(f"{path}:{number}: unparsed line")
        index, flops, inversions = (int(field) for field in fields[:3])
        if len(fields) - 3 != flops:
            fail(f"{path}:{number}: chain {index} lists {len(fields) - 3} flops, not {flops}")
        chains[index] = (flops, inversions)
    return chains


def chain_phase(chain):
    # a slice alone has the one phase of its scan_clk port
    if split["level"] == "slice":
        return 0
    return 0 if chain < split["top"] else 1 + (chain - split["top"]) // split["slice"]


def clock_name(chain):
    return "scan_clk" if split["level"] == "slice" else f"scan_clk{chain_phase(chain)}"


def bit_string(bits):
    return "".join(str(bit) for bit in bits)


def read_samples(path, chains):
    # cycle phase scan_in scan_out, as hex words with the highest chain first
    applied = {}
    sampled = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: unparsed line")
        try:
            bits_in = int(fields[2], 16)
            bits_out = int(fields[3], 16)
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
        if re.search(r"[xXzZ]", fields[3]):
            fail(f"{path}:{number}: unknown scan_out bits")
        cycle, phase = int(fields[0]), int(fields[1])
        applied[(cycle, phase)] = bits_in
        sampled[(cycle, phase)] = bits_out
    cycles = 1 + max((cycle for cycle, _ in applied), default=-1)
    for cycle in range(cycles):
        for phase in sorted({chain_phase(chain) for chain in range(chains)}):
            if (cycle, phase) not in applied:
                fail(f"{path}: no sample of phase {phase} in cycle {cycle}")
    bits = {}
    for chain in range(chains):
        phase = chain_phase(chain)
        bits[chain] = (
            [(applied[(cycle, phase)] >> chain) & 1 for cycle in range(cycles)],
            [(sampled[(cycle, phase)] >> chain) & 1 for cycle in range(cycles)],
        )
    return cycles, bits


def shifted_length(bits_in, bits_out, longest):
    # every (length, polarity) under which scan_out repeats scan_in
    found = []
    for length in range(1, min(longest, len(bits_in) - 1) + 1):
        for polarity in (0, 1):
            if all(bits_out[cycle] == bits_in[cycle - length] ^ polarity
                   for cycle in range(length, len(bits_in))):
                found.append((length, polarity))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--samples", required=True)
    parser.add_argument("--chains", required=True, help="chain list of the layouts, in the top's numbering")
    parser.add_argument("--package", required=True)
    parser.add_argument("--level", choices=["flat", "top", "slice"], default="flat")
    parser.add_argument("--report", default="", help="table of every chain")
    parser.add_argument("--min-bits", type=int, default=256)
    args = parser.parse_args()

    for path in (args.samples, args.chains, args.package):
        if not Path(path).is_file():
            fail(f"missing input {path}")

    design_chains = design_chain_count(args.package, args.level)
    expected = read_chain_list(args.chains)
    if sorted(expected) != list(range(design_chains)):
        fail(f"the chain list gives {len(expected)} chains, the design has {design_chains}")
    cycles, bits = read_samples(args.samples, design_chains)

    # -------------------------------------------------------------------------
    # Each chain at its listed length and polarity
    # -------------------------------------------------------------------------
    passed = 0
    misses = []
    lengths = []
    rows = []
    for chain in range(design_chains):
        flops, inversions = expected[chain]
        bits_in, bits_out = bits[chain]
        compared = cycles - flops
        polarity = inversions % 2
        shown = max(0, min(PATTERN_BITS, compared))
        pattern_in = bit_string(bits_in[:shown])
        pattern_out = bit_string(bits_out[flops:flops + shown])
        row = [str(chain), clock_name(chain), str(flops), str(inversions), str(max(compared, 0)),
               pattern_in, pattern_out]
        if compared < args.min_bits:
            misses.append(f"chain {chain}: {compared} bits compared, fewer than {args.min_bits}")
            rows.append(row + ["-", "FAIL"])
            continue
        wrong = [cycle for cycle in range(flops, cycles)
                 if bits_out[cycle] != bits_in[cycle - flops] ^ polarity]
        rows.append(row + [str(len(wrong)), "FAIL" if wrong else "PASS"])
        if not wrong:
            passed += 1
            lengths.append(flops)
            print(f"chain {chain:2d} phase {chain_phase(chain)}: {flops} flops, "
                  f"{inversions} inversions, {compared} bits shifted through")
            continue
        if all(bit == bits_out[flops] for bit in bits_out[flops:]):
            seen = f"scan_out stuck at {bits_out[flops]}"
        else:
            found = shifted_length(bits_in, bits_out, cycles - args.min_bits)
            seen = ("shifts as " + ", ".join(f"{length} flops with polarity {polarity}"
                                             for length, polarity in found[:3])
                    if found else f"{len(wrong)} of {compared} bits wrong, first in cycle {wrong[0]}")
        misses.append(f"chain {chain} phase {chain_phase(chain)}: listed {flops} flops and "
                      f"{inversions} inversions, {seen}")

    # -------------------------------------------------------------------------
    # Table of every chain
    # -------------------------------------------------------------------------
    # Patterns hold the first bits into scan_in and the bits seen at scan_out
    # a chain length later, first bit on the left. An odd inversion count
    # makes the second the complement of the first.
    if args.report:
        header = ["chain", "clock", "flops", "inversions", "compared", f"in_first_{PATTERN_BITS}",
                  f"out_first_{PATTERN_BITS}", "wrong", "result"]
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        with open(args.report, "w") as report:
            report.write(f"# Written by shift_check.py from {args.samples} and {args.chains}, "
                         f"{args.level} level, {cycles} shift cycles\n")
            for row in [header] + rows:
                report.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")

    # -------------------------------------------------------------------------
    # Figures and verdict
    # -------------------------------------------------------------------------
    print(f"FIGURE shift_level {args.level}")
    print(f"FIGURE shift_chains_passed {passed}")
    print(f"FIGURE shift_chains_design {design_chains}")
    print(f"FIGURE shift_cycles {cycles}")
    if lengths:
        print(f"FIGURE shift_chain_flops_min {min(lengths)}")
        print(f"FIGURE shift_chain_flops_max {max(lengths)}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses or passed != design_chains:
        fail(f"{passed} of {design_chains} chains shift correctly")
    print(f"shift-sim: PASS {passed} chains, every bit through at its listed length")


if __name__ == "__main__":
    main()
