#!/usr/bin/env python3
# =============================================================================
# shift_excerpt.py : summary of the shift runs of every level
# =============================================================================

import argparse
import sys
from pathlib import Path

LEVEL_NAMES = {
    "slice": "slice alone",
    "top": "top, slices as stubs",
    "flat": "top with slice netlists",
}


def read_level(level, folder):
    # (row of the summary, failing chain rows) of one level, or a failed row
    report = Path(folder) / "report.txt"
    table = Path(folder) / "chains_report.txt"
    if not report.is_file() or not table.is_file():
        return [LEVEL_NAMES.get(level, level), "-", "-", "-", "-", "-", "FAIL no report"], [], []
    figures = {}
    verdict = "FAIL no verdict"
    for line in report.read_text().splitlines():
        words = line.split()
        if words[:1] == ["FIGURE"] and len(words) == 3:
            figures[words[1]] = words[2]
        elif line.startswith("shift-sim: "):
            verdict = line.split(" ", 2)[1]
    rows = [line.split() for line in table.read_text().splitlines() if line and not line.startswith("#")]
    header, chains = rows[0], rows[1:]
    if header[0] != "chain" or any(len(row) != len(header) for row in chains):
        return [LEVEL_NAMES.get(level, level), "-", "-", "-", "-", "-", "FAIL unparsed chain table"], [], []
    flops = [int(row[2]) for row in chains]
    wrong = sum(int(row[7]) for row in chains if row[7].isdigit())
    summary = [LEVEL_NAMES.get(level, level), str(len(chains)),
               str(sum(row[8] == "PASS" for row in chains)),
               f"{min(flops)} to {max(flops)}" if flops else "-",
               figures.get("shift_cycles", "-"), str(wrong), verdict]
    failing = [row for row in chains if row[8] != "PASS"]
    return summary, failing, [header] + chains


def columns(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", required=True, help="LEVEL:FOLDER of each run")
    parser.add_argument("--netlists", nargs="+", default=[])
    parser.add_argument("--stage", default="")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--excerpt", required=True)
    args = parser.parse_args()

    header = ["level", "chains", "passed", "flops", "cycles", "wrong_bits", "result"]
    rows = [header]
    failing = {}
    tables = {}
    for entry in args.levels:
        level, _, folder = entry.partition(":")
        summary, misses, table = read_level(level, folder)
        rows.append(summary)
        failing[level] = misses
        tables[level] = table
    lines = columns(rows)
    Path(args.summary).write_text("\n".join(lines) + "\n")

    # -------------------------------------------------------------------------
    # Excerpt: the summary, the shortest and longest chain of each level, and
    # every failing chain
    # -------------------------------------------------------------------------
    excerpt = [f"Scan shift through every chain, netlists of {args.stage or 'the stage given'}:"]
    excerpt += [f"  {netlist}" for netlist in args.netlists]
    excerpt += [""] + lines + [""]
    for level, table in tables.items():
        if not table:
            continue
        chains = table[1:]
        picked = {min(chains, key=lambda row: int(row[2]))[0], max(chains, key=lambda row: int(row[2]))[0]}
        picked |= {row[0] for row in failing[level]}
        shown = [table[0]] + [row for row in chains if row[0] in picked]
        excerpt.append(f"{LEVEL_NAMES.get(level, level)}:")
        excerpt += [f"  {line}" for line in columns(shown)]
    Path(args.excerpt).write_text("\n".join(excerpt) + "\n")
    if any(row[-1] != "PASS" for row in rows[1:]):
        sys.exit(1)


if __name__ == "__main__":
    main()
