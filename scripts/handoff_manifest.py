#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py : manifest of the hand-off views
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys

CONDITIONS = {
    "slow": "SS, 0.63 V, 100 C",
    "fast": "FF, 0.77 V, 0 C",
    "func": "mode func",
    "capture": "mode capture",
    "shift": "mode shift",
}

KINDS = {
    ".gds": "GDS",
    ".lef": "LEF",
    ".lib": "Liberty",
    ".v": "netlist",
    ".spef": "SPEF",
    ".sdc": "SDC",
    ".txt": "scan chains",
    ".csv": "spare cells",
}


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"handoff-manifest: FAIL git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def condition(kind, name):
    # The flow extracts one corner, with the kit's nominal RC rules.
    if kind == "SPEF":
        return "nominal RC, the one extraction corner"
    if kind == "scan chains":
        return CONDITIONS["shift"]
    if kind == "Liberty" and name not in CONDITIONS:
        return None
    if name == "all":
        return "every corner and mode"
    return CONDITIONS.get(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="hand-off folder; paths are listed relative to it")
    parser.add_argument("--output", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--run", nargs=2, action="append", default=[], metavar=("LEVEL", "RUN"))
    parser.add_argument("--view", nargs=3, action="append", default=[], metavar=("LEVEL", "FILE", "CONDITION"))
    parser.add_argument("--loaded", nargs="*", default=[], help="load check reports that must pass")
    args = parser.parse_args()

    runs = dict(args.run)
    failures = []

    # Commit of this checkout
    commit = git("rev-parse", "HEAD")
    described = git("describe", "--always", "--dirty", "--abbrev=12")
    dirty = described.endswith("-dirty")

    rows = []
    for level, path, name in args.view:
        kind = KINDS.get(os.path.splitext(path)[1])
        if kind is None:
            failures.append(f"FAIL unknown kind of view {path}")
            continue
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"FAIL missing view {path}")
            continue
        text = condition(kind, name)
        if text is None:
            failures.append(f"FAIL {path} has no known corner ({name})")
            continue
        if level not in runs:
            failures.append(f"FAIL no run given for {level}")
            continue
        rows.append([os.path.relpath(path, args.root), level, kind, text, str(os.path.getsize(path)),
                     checksum(path), described, runs[level]])

    # Load checks
    for report in args.loaded:
        try:
            with open(report) as source:
                lines = source.read().splitlines()
        except OSError:
            failures.append(f"FAIL missing load report {report}")
            continue
        if not lines or not lines[-1].startswith("handoff-load: PASS"):
            failures.append(f"FAIL load check {report}: {lines[-1] if lines else 'empty'}")

    if failures:
        print("\n".join(failures))
        print(f"handoff-manifest: FAIL {len(failures)} problems")
        return 1

    header = ["file", "level", "view", "corner or mode", "bytes", "sha256", "commit", "run"]
    with open(args.output, "w") as output:
        output.write("# Written by scripts/handoff_manifest.py\n")
        output.write(f"# commit {commit}{' with uncommitted changes' if dirty else ''} ({described})\n")
        output.write("\t".join(header) + "\n")
        for row in rows:
            output.write("\t".join(row) + "\n")

    widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
    with open(args.summary, "w") as summary:
        summary.write(f"hand-off views in {args.root}, commit {described}\n")
        for row in [header] + rows:
            summary.write("  ".join(row[column].ljust(widths[column]) for column in range(4)).rstrip() + "\n")
        for level, run in sorted(runs.items()):
            summary.write(f"{level} from {run}\n")
        summary.write(f"handoff-manifest: PASS {len(rows)} views, {len(args.loaded)} load checks pass\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
