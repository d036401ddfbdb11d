#!/usr/bin/env python3
"""LEF pin check"""

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

# Pin edges of the specification, by port name
EDGES = {
    "west": ("clk", "rst_n", "apb_*", "quad0_*", "quad1_*", "alloc_*", "setup_*", "scan_*", "test_mode"),
    "east": ("wave_*", "rdreq_*", "rdret_*", "retire_*"),
}
SIGNAL_LAYERS = {f"M{level}" for level in range(1, 8)}
SUPPLY_LAYERS = {"M8", "M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
EDGE_SLACK = 0.001
CLOCK_SLACK = 1.0


def read_lef(path):
    """Return the macro's size and its pins: name to direction, use and (layer, box) shapes"""
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif keyword == "OBS":
            pin = None
        elif pin is None:
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            values = [float(word) for word in words[1:] if word not in ("MASK", "ITERATE")]
            if keyword == "RECT" and words[1] == "MASK":
                values = values[1:]
            xs, ys = values[0::2], values[1::2]
            pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        elif keyword == "END" and len(words) > 1 and words[1] in pins:
            pin = None
        elif keyword not in ("PORT", "END", "CLASS", "SHAPE"):
            raise ValueError(f"{path}:{number}: unexpected line in a pin: {line.strip()}")
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins


def read_ports(path, top):
    """Return every port bit of the top module with its direction"""
    text = path.read_text()
    start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
    for match in declaration.finditer(text, start.end(), end):
        direction, high, low, names = match.groups()
        for name in (word.strip() for word in names.split(",")):
            if high is None:
                ports[name] = direction
                continue
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise ValueError(f"{path}: module {top} declares no ports")
    return ports


def edge_of(name):
    base = name.split("[")[0]
    found = [edge for edge, patterns in EDGES.items() if any(fnmatch(base, pattern) for pattern in patterns)]
    return found[0] if len(found) == 1 else None


def report(results, name, faults, detail):
    results.append(not faults)
    if faults:
        shown = "; ".join(faults[:6]) + (f"; and {len(faults) - 6} more" if len(faults) > 6 else "")
        print(f"lef pins: {name} FAILED, {len(faults)} fault{'s' if len(faults) > 1 else ''}: {shown}")
    else:
        print(f"lef pins: {name} ok ({detail})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--top", default="wpk")
    arguments = parser.parse_args()

    print(f"lef pins: reading {arguments.lef} and {arguments.netlist}")
    try:
        (width, height), pins = read_lef(arguments.lef)
        ports = read_ports(arguments.netlist, arguments.top)
    except (OSError, ValueError) as error:
        print(f"lef pins: FAILED, {error}")
        return 1
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    print(f"lef pins: outline {width:.3f} x {height:.3f} um, {len(signals)} signal pins, {len(ports)} netlist ports")
    results = []

    # Every port a pin, and every pin a port
    faults = [f"{name} has no pin" for name in sorted(set(ports) - set(signals))]
    faults += [f"pin {name} is no port" for name in sorted(set(signals) - set(ports))]
    report(results, "ports", faults, f"{len(ports)} ports and as many signal pins, by name")

    # Same direction on both sides
    faults = [f"{name} is {ports[name]} but {pin['direction']}" for name, pin in sorted(signals.items())
              if name in ports and DIRECTIONS[ports[name]] != pin["direction"]]
    report(results, "directions", faults, "all agree")

    # Supply pins on M8 or M9 only
    faults = []
    details = []
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no {name} pin")
            continue
        if pin["use"] != use:
            faults.append(f"{name} has USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if not pin["shapes"] or not set(layers) <= SUPPLY_LAYERS:
            faults.append(f"{name} on {', '.join(layers) or 'no layer'}")
        details.append(f"{name} {len(pin['shapes'])} shapes on {', '.join(layers)}")
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES:
            faults.append(f"supply pin {name} is not VDD or VSS")
    report(results, "supply", faults, ", ".join(details))

    # Each signal pin on its edge of the specification
    faults = []
    counts = {edge: 0 for edge in EDGES}
    for name, pin in sorted(signals.items()):
        edge = edge_of(name)
        if edge is None:
            faults.append(f"{name} belongs to no edge")
            continue
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            if (edge == "west" and x1 > EDGE_SLACK) or (edge == "east" and x2 < width - EDGE_SLACK):
                faults.append(f"{name} off the {edge} edge at x {x1:.3f} to {x2:.3f}, y {y1:.3f}")
        counts[edge] += 1
    report(results, "edges", faults, ", ".join(f"{count} {edge}" for edge, count in counts.items()))

    # Signal pins on M1 to M7 only
    faults = []
    layers = {}
    for name, pin in sorted(signals.items()):
        for layer, _ in pin["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{name} on {layer}")
    report(results, "layers", faults, ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))

    # Core clock at mid-height
    faults = []
    centres = [(y1 + y2) / 2 for _, (x1, y1, x2, y2) in signals.get("clk", {"shapes": []})["shapes"]]
    if not centres:
        faults.append("no clk shape")
    faults += [f"clk at y {centre:.3f} um" for centre in centres if abs(centre - height / 2) > CLOCK_SLACK]
    report(results, "clock", faults, f"clk at y {centres[0] if centres else 0:.3f} um, mid-height {height / 2:.3f}")

    failed = results.count(False)
    print(f"lef pins: {'FAILED' if failed else 'passed'}, {len(results) - failed} of {len(results)} items ok")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
