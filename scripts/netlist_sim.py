# Netlist simulation helpers

import glob
import os
import re
import sys

CELL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)
FLAVOUR = re.compile(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(?=\s)", re.M)


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def cell_models(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    paths = [os.path.join(folder, name) for name in CELL_FILES]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        sys.exit(f"cell models not found: {' '.join(missing)}")
    return paths


def macro_models(folder):
    paths = sorted(glob.glob(os.path.join(folder, "*.v")))
    if not paths:
        sys.exit(f"no macro models in {folder}")
    return paths


def copy_netlist(source, target):
    """Copy a netlist, with every cell of the L and SL flavours named as its RVT twin.

    The kit ships Verilog for RVT only, and the flavours differ in timing alone.
    """
    with open(source) as handle:
        text = handle.read()
    text, renamed = FLAVOUR.subn(r"\1R", text)
    with open(target, "w") as handle:
        handle.write(text)
    return text, renamed


def strip_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def parse_netlist(text):
    """Cells by instance name: (cell, {pin: net}), and the assign aliases."""
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = {}
    aliases = {}
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[strip_name(match.group(1))] = strip_name(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "module"):
            continue
        pins = {pin: strip_name(net) for pin, net in PIN.findall(match.group(3))}
        cells[strip_name(match.group(2))] = (match.group(1), pins)
    return cells, aliases


def write_file_list(path, files):
    with open(path, "w") as handle:
        for name in files:
            handle.write(os.path.abspath(name) + "\n")
