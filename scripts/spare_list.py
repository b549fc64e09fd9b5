#!/usr/bin/env python3
# =============================================================================
# spare_list.py : spare cells of one level's final DEF
# =============================================================================

import argparse
import csv
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_data import InputError, open_text, statements  # noqa: E402

SPARE_PREFIX = "spare_"
SPARE_NAME   = re.compile(r"^spare_(\d+)_(\d+)$")


def read_spares(path):
    # Only the header and the components are read, and the nets never.
    design = None
    units = None
    spares = []
    misnamed = []
    unplaced = []
    inside = False
    with open_text(path) as text:
        for words in statements(text):
            head = words[0]
            if not inside:
                if head == "DESIGN":
                    design = words[1]
                elif head == "UNITS":
                    units = float(words[3])
                elif head == "COMPONENTS":
                    inside = True
                continue
            if head == "END":
                break
            if head != "-" or not words[1].startswith(SPARE_PREFIX):
                continue
            name, master = words[1], words[2]
            found = SPARE_NAME.match(name)
            if found is None:
                misnamed.append(name)
                continue
            status = next((index for index, word in enumerate(words) if word in {"PLACED", "FIXED"}), None)
            if status is None:
                unplaced.append(name)
                continue
            x, y, orient = float(words[status + 2]), float(words[status + 3]), words[status + 5]
            spares.append((int(found.group(1)), int(found.group(2)), name, master, x, y, orient))
    if design is None or units is None or not inside:
        raise InputError(f"{path}: no DESIGN, UNITS or COMPONENTS")
    if misnamed:
        raise InputError(f"{len(misnamed)} cells not named spare_<cluster>_<index>, such as {misnamed[0]}")
    if unplaced:
        raise InputError(f"{len(unplaced)} spare cells not placed, such as {unplaced[0]}")
    if not spares:
        raise InputError(f"no spare cells in {path}")
    return design, units, sorted(spares)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        design, units, spares = read_spares(args.def_path)
    except InputError as error:
        print(f"spare-list: FAIL {error}")
        return 1

    # Written beside the target and renamed, so a failed run leaves no list.
    partial = f"{args.output}.partial"
    with open(partial, "w", newline="") as output:
        table = csv.writer(output)
        table.writerow(["instance", "cell", "x_um", "y_um", "orientation", "level"])
        for _, _, name, master, x, y, orient in spares:
            table.writerow([name, master, f"{x / units:.3f}", f"{y / units:.3f}", orient, design])
    os.replace(partial, args.output)
    clusters = len({spare[0] for spare in spares})
    print(f"spare-list: PASS {design}, {len(spares)} spare cells in {clusters} clusters, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
