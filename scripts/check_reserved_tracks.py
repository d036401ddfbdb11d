#!/usr/bin/env python3
"""Reserved M7 track check"""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

# The top level's L2 return bus takes every third track of the 64 nm M7 grid from 16 nm
TRACK_OFFSET = 0.016
TRACK_PITCH = 0.064
TRACK_WIDTH = 0.032
RESERVED_EVERY = 3
M7_LAYERS = ((70, 0), (70, 251))


def load_abstract(path):
    """Read an abstract's size and its M7 rectangles, pins and obstructions alike"""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(path.stem)
    index = layout.layer(*M7_LAYERS[0])
    layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            top.shapes(layout.layer(0, 0)).insert(db.DBox(0, 0, float(words[1]), float(words[3])))
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("END", "PIN", "OBS", "PORT"):
            layer = None
        elif words[0] == "RECT" and layer == "M7":
            values = [float(word) for word in words[1:] if word != "MASK"][-4:]
            top.shapes(index).insert(db.DBox(*values))
        elif words[0] == "POLYGON" and layer == "M7":
            raise ValueError(f"{path}: M7 polygons are not read")
    return layout


def load(path, platform):
    if path.suffix == ".lef":
        return load_abstract(path)
    layout = db.Layout()
    if path.suffix == ".def":
        technology = db.Technology()
        technology.load(str(platform / "KLayout" / "asap7.lyt"))
        options = technology.load_layout_options
        lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
        lefs += sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
        lefs += sorted((platform / "lef").glob("fakeram*.lef"))
        options.lefdef_config.lef_files = [str(lef) for lef in lefs]
        options.lefdef_config.read_lef_with_def = False
        layout.read(str(path), options)
    else:
        layout.read(str(path))
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layouts", nargs="+", help="final DEF, GDS or LEF abstract files")
    arguments = parser.parse_args()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

    failed = 0
    for name in arguments.layouts:
        path = Path(name)
        if not path.exists():
            print(f"reserved tracks: {path} is missing")
            failed += 1
            continue

        # Gather every M7 shape of the block, cells and vias included
        print(f"reserved tracks: reading {path}")
        layout = load(path, platform)
        top = layout.top_cell()
        metal = db.Region()
        for layer, datatype in M7_LAYERS:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                metal.insert(db.Region(top.begin_shapes_rec(index)))
        metal.merge()
        if metal.is_empty():
            print(f"reserved tracks: FAILED, no M7 shape in {path}, so the layer map cannot be right")
            failed += 1
            continue

        # Lay a strip over each reserved track across the die
        box = top.dbbox()
        tracks = db.Region()
        count = 0
        x = TRACK_OFFSET
        while x < box.right:
            tracks.insert(db.DBox(x - TRACK_WIDTH / 2, box.bottom, x + TRACK_WIDTH / 2, box.top).to_itype(layout.dbu))
            count += 1
            x += TRACK_PITCH * RESERVED_EVERY
        print(f"reserved tracks: {count} tracks over {box.width():.3f} um, {metal.count()} merged M7 shapes")

        # Any overlap is a fault
        overlaps = metal & tracks
        if overlaps.is_empty():
            print(f"reserved tracks: {path.name} passed")
            continue
        failed += 1
        print(f"reserved tracks: {path.name} FAILED, {overlaps.count()} M7 shapes on reserved tracks")
        for polygon in list(overlaps.each())[:10]:
            print(f"reserved tracks:   {polygon.bbox().to_dtype(layout.dbu)}")

    print(f"reserved tracks: {'FAILED' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
