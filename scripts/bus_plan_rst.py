#!/usr/bin/env python3
"""Bus plan page from the bus plan table."""

import argparse
import csv
import hashlib
import sys
import textwrap

BUSES = ["setup write", "read address", "read data", "launch", "quad", "retire"]
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
NUMBERS = ["from_x_min", "from_x_mean", "from_x_max", "to_x_min", "to_x_mean", "to_x_max", "starts", "ends",
           "bits", "paths", "nets", "wire_um", "length_mean_um", "length_max_um", "M1", *LAYERS,
           "repeaters_mean", "repeaters_longest", "gates_longest", "path_longest_um", "spacing_um", "slack_ps"]
COLUMNS = ["bus", "segment", "from", "to", "worst_start", "worst_end", *NUMBERS]

INTRO = """\
Six buses cross Laon-WPK. The setup write and the quad ports enter at the
west edge, the read path and the launch and retire ports sit at the east
edge, and the read data and setup data run the length of the attribute-bank
row between them. Each bus is cut into segments at its pipeline stations,
and every segment must close within one cycle of 892 ps at the slow corner,
less the port budget where it meets the pins.

The tables below are measured on the final layout of run ``{run}``
(commit ``{commit}``) with its extracted wires, the slow-corner libraries
and the functional constraints. The final DEF that the figures come from
has the SHA-256 checksum ``{digest}``, by which the hand-off knows the
layout that this page describes.{unrecorded} You regenerate this page with ``make
bus-plan``, which runs ``scripts/bus_plan.tcl`` in the router and then
``scripts/bus_plan_rst.py``. Copy the final database, its DEF and SPEF
into the bus plan folder first (``make bus-plan-copy``), so that a layout
run in progress cannot change them under the script.
"""

MEASURES = """\
How the figures are taken
-------------------------

Every segment is found from the register names of the RTL, and its timing
paths are traced from the start group to the end group. A clock gate whose
enable the segment drives counts as an end. A segment keyed on its start
gives one bit per driving register or pin, and one keyed on its end gives
one bit per receiving register. A broadcast bit, such as a read address bit
that reaches all 24 bank SRAMs, is traced to every end that it reaches.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - x
     - mean x of the group's cells or pins, in um from the west edge; the
       range follows in the station table
   * - length
     - routed wire of the nets along a bit's longest path, each net counted
       whole with its branches to other loads; mean over the bits, and the
       longest bit
   * - M2 to M7
     - share of all the segment's routed wire on each layer, in percent (the
       rest is on M1)
   * - repeaters
     - buffers and inverters on the longest bit's farthest path
   * - spacing
     - Manhattan length of that path between its cells, divided by the
       repeaters plus one
   * - slack
     - worst setup slack of any path of the segment, in ps
"""


def fail(message):
    print(f"bus plan page: FAILED, {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                fail(f"{path} lacks the columns {', '.join(missing)}")
            rows = list(reader)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no segment")
    for number, row in enumerate(rows, start=2):
        for column in NUMBERS:
            try:
                row[column] = float(row[column])
            except (TypeError, ValueError):
                fail(f"{path} line {number}: {column} is {row[column]!r}, not a number")
        if row["bits"] < 1 or row["paths"] < 1 or row["nets"] < 1:
            fail(f"{path} line {number}: {row['bus']}, {row['segment']} has no bits, paths or nets")
        if row["bus"] not in BUSES:
            fail(f"{path} line {number}: unknown bus {row['bus']!r}")
    absent = [bus for bus in BUSES if not any(row["bus"] == bus for row in rows)]
    if absent:
        fail(f"{path} has no segment of {', '.join(absent)}")
    return rows


def list_table(header, body, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header, *body]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def literal(text):
    return f"``{text}``"


def stations(rows):
    found = {}
    for row in rows:
        for side in ("from", "to"):
            label = row[side]
            if label not in found:
                found[label] = (row[f"{side}_x_mean"], row[f"{side}_x_min"], row[f"{side}_x_max"])
    return sorted(found.items(), key=lambda item: item[1][0])


def bus_section(bus, rows):
    lines = [bus.capitalize(), "-" * len(bus), ""]
    negative = [row for row in rows if row["slack_ps"] < 0]
    worst = min(rows, key=lambda row: row["slack_ps"])
    longest = max(rows, key=lambda row: row["length_max_um"])
    sentence = (f"The longest bit is in the segment {longest['segment']} "
                f"({longest['length_max_um']:.0f} um of wire, {longest['repeaters_longest']:.0f} repeaters). ")
    if negative:
        sentence += ("It misses timing in " + ", ".join(
            f"the segment {row['segment']} ({row['slack_ps']:.1f} ps, {literal(row['worst_start'])} to "
            f"{literal(row['worst_end'])})"
            for row in negative) + ".")
    else:
        sentence += (f"Every segment meets timing, and the least slack is {worst['slack_ps']:.1f} ps in "
                     f"the segment {worst['segment']}.")
    lines += textwrap.wrap(sentence, 76) + [""]

    station_rows = [[literal(label), f"{mean:.0f}", f"{low:.0f} to {high:.0f}"]
                    for label, (mean, low, high) in stations(rows)]
    lines += list_table(["stations and pins", "x (um)", "x range (um)"], station_rows, [60, 15, 25]) + [""]

    segment_rows = []
    for row in rows:
        segment_rows.append([
            row["segment"], f"{row['bits']:.0f}", f"{row['length_mean_um']:.0f}", f"{row['length_max_um']:.0f}",
            *[f"{row[layer]:.0f}" for layer in LAYERS],
            f"{row['repeaters_longest']:.0f}", f"{row['spacing_um']:.0f}", f"{row['slack_ps']:.1f}"])
    header = ["segment", "bits", "mean length (um)", "longest (um)", *[f"{layer} (%)" for layer in LAYERS],
              "repeaters", "spacing (um)", "slack (ps)"]
    lines += list_table(header, segment_rows) + [""]
    return lines


def summary(rows):
    negative = [row for row in rows if row["slack_ps"] < 0]
    if not negative:
        worst = min(rows, key=lambda row: row["slack_ps"])
        return textwrap.wrap(f"Every segment of every bus meets timing in this run. The least slack is "
                             f"{worst['slack_ps']:.1f} ps, in the {worst['bus']} segment {worst['segment']}.", 76) + [""]
    lines = ["The segments below miss timing in this run.", ""]
    lines += list_table(["bus", "segment", "slack (ps)", "worst path"],
                        [[row["bus"], row["segment"], f"{row['slack_ps']:.1f}",
                          f"{literal(row['worst_start'])} to {literal(row['worst_end'])}"] for row in negative])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", help="runs record, to note a run that it lacks")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the table was measured on")
    args = parser.parse_args()
    if not args.run.strip() or not args.commit.strip():
        fail("the run and its commit must be named")

    try:
        with open(args.def_file, "rb") as stream:
            digest = hashlib.sha256()
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    digest = digest.hexdigest()
    print(f"bus plan page: routed DEF {args.def_file}, SHA-256 {digest}")

    print(f"bus plan page: reading {args.table}")
    rows = read_table(args.table)
    unrecorded = ""
    if args.runs:
        try:
            with open(args.runs, newline="") as stream:
                recorded = {row.get("run") for row in csv.DictReader(stream)}
        except OSError as error:
            fail(f"cannot read {args.runs}: {error}")
        if args.run not in recorded:
            unrecorded = " The run is not yet in the runs record."

    # Write the page
    lines = [f".. Generated by scripts/bus_plan.tcl and scripts/bus_plan_rst.py from run {args.run},",
             f".. commit {args.commit}. Edit the scripts and run make bus-plan, not this file.",
             f".. routed DEF sha256 {digest}", "",
             "Bus plan", "========", ""]
    for paragraph in INTRO.format(run=args.run, commit=args.commit, digest=digest, unrecorded=unrecorded).split("\n\n"):
        lines += textwrap.wrap(" ".join(paragraph.split()), 76) + [""]
    lines += summary(rows)
    for bus in BUSES:
        lines += bus_section(bus, [row for row in rows if row["bus"] == bus])
    lines += MEASURES.splitlines()
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"bus plan page: wrote {len(rows)} segments of {len(BUSES)} buses to {args.out}")


if __name__ == "__main__":
    main()
