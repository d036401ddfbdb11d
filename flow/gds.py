#!/usr/bin/env python3
"""GDS merge"""

import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="wpk")
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-empty", default="fakeram.*", help="cells that may have no layout")
    arguments = parser.parse_args()
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"

    # Read the DEF with the platform's layer map, and the LEF files by their full paths,
    # since the technology file names them relative to the DEF's folder
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += sorted((platform / "lef").glob("fakeram*.lef"))
    options.lefdef_config.lef_files = [str(lef) for lef in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    print(f"gds: reading {arguments.def_file}")
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        print(f"gds: no cell {arguments.top} in the DEF")
        return 1

    # Empty the cells' LEF views, keep the vias, and take the cells' layouts from the kit
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in sorted((platform / "gds").glob("asap7sc7p5t_28_*_220121a.gds")):
        print(f"gds: merging {gds.name}")
        layout.read(str(gds))

    # Copy the top and the cells below it, as instances
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(arguments.top).copy_tree(top)
    allowed = re.compile(arguments.allow_empty)
    missing = []
    for cell in merged.each_cell():
        if cell.is_empty() and not allowed.match(cell.name):
            missing.append(cell.name)
    if missing:
        print(f"gds: {len(missing)} cells without layout, first {missing[:5]}")
        return 1
    # Write no time stamps, so that a rebuild writes the same bytes
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    merged.write(arguments.out, save)
    print(f"gds: wrote {arguments.out} with {merged.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
