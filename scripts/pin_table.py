#!/usr/bin/env python3
"""Pin table"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Interfaces in the order of the integration notes, with the port patterns of each
INTERFACES = [
    ("rasterizer quads", "``quad0_*``, ``quad1_*``", ["quad0_*", "quad1_*"]),
    ("slot grant", "``alloc_*``", ["alloc_*"]),
    ("primitive setup", "``setup_*``", ["setup_*"]),
    ("configuration", "``apb_*`` with ``apb_clk`` and ``apb_rst_n``", ["apb_*"]),
    ("core clock and reset", "``clk``, ``rst_n``", ["clk", "rst_n"]),
    ("test", "``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``", ["scan_*", "test_mode"]),
    ("wave launch", "``wave_*``", ["wave_*"]),
    ("read request and return", "``rdreq_*``, ``rdret_*``", ["rdreq_*", "rdret_*"]),
    ("retire", "``retire_*``", ["retire_*"]),
]
SUPPLIES = {"VDD", "VSS"}


def read_pins(path):
    """Name, layer and centre of the first shape of every signal pin, and the outline"""
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit(f"pin table: no SIZE in {path}")
    width = float(size.group(1))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if name in SUPPLIES:
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not shape:
            sys.exit(f"pin table: pin {name} has no shape")
        x = (float(shape.group(2)) + float(shape.group(4))) / 2
        y = (float(shape.group(3)) + float(shape.group(5))) / 2
        pins[name.replace("\\", "")] = (shape.group(1), x, y)
    return width, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", help="the abstract of the hand-off")
    parser.add_argument("--run", required=True, help="the layout run, for the caption")
    arguments = parser.parse_args()

    width, pins = read_pins(arguments.lef)
    print(f"pin table: {len(pins)} signal pins in {arguments.lef}, outline {width} um wide", file=sys.stderr)

    # Sort every pin into its interface, and fail on one that belongs to none
    rows = []
    placed = set()
    for title, ports, patterns in INTERFACES:
        names = [name for name in pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        names = [name for name in names if name not in placed]
        placed.update(names)
        if not names:
            sys.exit(f"pin table: FAILED, no pin for {title}")
        edges = {"west" if pins[name][1] < width / 2 else "east" for name in names}
        if len(edges) != 1:
            sys.exit(f"pin table: FAILED, {title} has pins on both edges")
        m4 = sum(1 for name in names if pins[name][0] == "M4")
        m6 = sum(1 for name in names if pins[name][0] == "M6")
        if m4 + m6 != len(names):
            sys.exit(f"pin table: FAILED, {title} has pins on other layers than M4 and M6")
        ys = sorted(pins[name][2] for name in names)
        if len(names) == 2 and set(names) == {"clk", "rst_n"}:
            span = f"{pins['rst_n'][2]:.1f} (``rst_n``), {pins['clk'][2]:.1f} (``clk``)"
        else:
            span = f"{ys[0]:.1f} to {ys[-1]:.1f}"
        rows.append((title, ports, edges.pop(), len(names), m4, m6, span))
    left = sorted(set(pins) - placed)
    if left:
        sys.exit(f"pin table: FAILED, {len(left)} pins in no interface, such as {left[0]}")

    # Print the table and the totals
    print(f".. list-table:: Pins by interface ({arguments.run}), pin centres")
    print("   :header-rows: 1")
    print()
    for cells in [("interface", "ports", "edge", "pins", "M4, M6", "y span (um)")] + \
            [(t, p, e, str(n), f"{a}, {b}", s) for t, p, e, n, a, b, s in rows]:
        print(f"   * - {cells[0]}")
        for cell in cells[1:]:
            print(f"     - {cell}")
    west = sum(row[3] for row in rows if row[2] == "west")
    east = sum(row[3] for row in rows if row[2] == "east")
    m4 = sum(row[4] for row in rows)
    m6 = sum(row[5] for row in rows)
    print()
    print(f"The west edge holds {west} pins and the east edge {east}, {m4} of them on M4 and {m6} on M6.")
    print(f"pin table: {len(rows)} interfaces, {west} west, {east} east", file=sys.stderr)


if __name__ == "__main__":
    main()
