#!/usr/bin/env python3
"""Core utilization"""

import argparse
import os
import re
import sys
from pathlib import Path

SKIPPED = ("FILLER", "DECAP")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = float(size.group(1)) * float(size.group(2))
    return sizes


def utilization(path, sizes):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"no units in {path}")
    dbu = float(units.group(1))

    # Take the core as the rows' extent
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    if not rows:
        raise ValueError(f"no rows in {path}")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        site_w, site_h = site_size(site)
        boxes.append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(y) + round(site_h * dbu)))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu

    # Add up the cells, taps and macros
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"no COMPONENTS section in {path}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    area = 0.0
    for master in masters:
        if master.startswith(SKIPPED):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        area += sizes[master]
    return core_area, area, len(masters)


def site_size(site):
    if site != "asap7sc7p5t":
        raise ValueError(f"unknown site {site}")
    return 0.054, 0.270


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan")
    parser.add_argument("--final", required=True, help="DEF of the routed layout")
    parser.add_argument("--target", type=float, default=56.0, help="starting utilization, percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, points")
    arguments = parser.parse_args()

    # Read cell sizes from the platform's LEF files
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("fakeram*.lef"))
    if not lefs:
        print(f"utilization: no LEF files in {platform}")
        return 1
    sizes = lef_sizes(lefs)
    print(f"utilization: {len(sizes)} cell sizes from {len(lefs)} LEF files")

    failed = 0
    for stage, path in (("floorplan", arguments.floorplan), ("final", arguments.final)):
        if not Path(path).exists():
            print(f"utilization: {stage} FAILED, {path} is missing")
            failed += 1
            continue
        try:
            core_area, area, count = utilization(path, sizes)
        except ValueError as error:
            print(f"utilization: {stage} FAILED, {error}")
            failed += 1
            continue
        percent = 100.0 * area / core_area
        print(f"utilization: {stage} {percent:.1f}% ({area:.0f} of {core_area:.0f} um2, {count} components)")
        if stage == "floorplan" and abs(percent - arguments.target) > arguments.tolerance:
            print(f"utilization: floorplan FAILED, {percent:.1f}% is not within {arguments.tolerance:g} of "
                  f"{arguments.target:g}%")
            failed += 1
    print(f"utilization: {'FAILED' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
