#!/usr/bin/env python3
"""Threshold-voltage share"""

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = ("SL", "L", "R")
SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share of cells, in percent")
    arguments = parser.parse_args()

    # Read the components of the layout
    path = Path(arguments.def_file)
    if not path.exists():
        print(f"vt share: {path} is missing")
        return 1
    text = path.read_text(errors="replace")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"vt share: no COMPONENTS section in {path}")
        return 1
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        print(f"vt share: read {len(masters)} components, the section declares {section.group(1)}")
        return 1
    print(f"vt share: read {len(masters)} components from {path}")

    # Count standard cells by flavour; taps, fill and macros are left out
    counts = dict.fromkeys(FLAVOURS, 0)
    for master in masters:
        if master.startswith(SKIPPED):
            continue
        found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if found:
            counts[found.group(1)] += 1
    cells = sum(counts.values())
    if cells == 0:
        print("vt share: no standard cells found")
        return 1
    for flavour in FLAVOURS:
        print(f"vt share: {flavour}VT {counts[flavour]} cells, {100.0 * counts[flavour] / cells:.1f}%")

    # Hold SLVT to its limit
    share = 100.0 * counts["SL"] / cells
    if share > arguments.limit:
        print(f"vt share: FAILED, SLVT {share:.1f}% of {cells} cells is over {arguments.limit:g}%")
        return 1
    print(f"vt share: passed, SLVT {share:.1f}% of {cells} cells, limit {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
