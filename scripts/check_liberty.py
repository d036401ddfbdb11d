#!/usr/bin/env python3
"""Liberty check against the block's own timing"""

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

# A right model stays within a few ps of the flat block. A driving cell left in the model's constraints adds
# tens of ps to each slow clock-to-output arc, and a fast model with the slow clock-to-output is off by well
# over 100 ps, so 10 ps catches both.
TOLERANCE_PS = 10.0

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
LOAD_UNITS = {"ff": 1.0, "pf": 1000.0}
TIMING_TYPES = {"clock_to_output": "rising_edge", "setup": "setup_rising", "hold": "hold_rising"}
SLEW_VARIABLES = ("input_net_transition", "related_pin_transition")


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(path):
    """Read a Liberty file into nested groups, with simple and complex attributes"""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    words = TOKEN.findall(text)
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(words):
        word = words[position]
        if word == "}":
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            stack[-1].attributes[word] = words[position + 2].strip('"')
            position += 3
        elif following == "(":
            end = words.index(")", position + 2)
            args = [item.strip('"') for item in words[position + 2:end] if item != ","]
            position = end + 1
            if position < len(words) and words[position] == "{":
                group = Group(word, args)
                stack[-1].children.append(group)
                stack.append(group)
                position += 1
                continue
            stack[-1].attributes[word] = args
        else:
            raise ValueError(f"{path}: cannot read the Liberty near '{word} {following}'")
        if position < len(words) and words[position] == ";":
            position += 1
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced groups")
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(axis, value):
    """Index of the lower point and the fraction, extrapolating beyond the ends as the timer does"""
    if len(axis) == 1:
        return 0, 0.0
    lower = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return lower, (value - axis[lower]) / (axis[lower + 1] - axis[lower])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {}) if group.args else {}
        self.variables = [template.get(f"variable_{index}") for index in (1, 2)]
        self.axes = []
        for index in (1, 2):
            axis = group.attributes.get(f"index_{index}", template.get(f"index_{index}"))
            if axis is not None:
                self.axes.append(numbers(axis))
        self.values = numbers(group.attributes["values"])
        size = 1
        for axis in self.axes:
            size *= len(axis)
        if size != len(self.values):
            raise ValueError(f"table of {len(self.values)} values for axes of {size}")

    def lookup(self, inputs):
        """Bilinear value at the given variables"""
        coordinates = [inputs[variable] for variable in self.variables[:len(self.axes)]]
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            lower, fraction = interpolate(self.axes[0], coordinates[0])
            upper = min(lower + 1, len(self.values) - 1)
            return self.values[lower] + fraction * (self.values[upper] - self.values[lower])
        rows, columns = self.axes
        row, row_fraction = interpolate(rows, coordinates[0])
        column, column_fraction = interpolate(columns, coordinates[1])
        width = len(columns)

        def at(i, j):
            return self.values[min(i, len(rows) - 1) * width + min(j, width - 1)]

        low = at(row, column) + column_fraction * (at(row, column + 1) - at(row, column))
        high = at(row + 1, column) + column_fraction * (at(row + 1, column + 1) - at(row + 1, column))
        return low + row_fraction * (high - low)


def load_model(path):
    """Return the cell's pins by name, the table templates and the units"""
    library = parse(path).groups("library")
    if len(library) != 1:
        raise ValueError(f"{path}: expected one library")
    library = library[0]
    time_scale = TIME_UNITS.get(library.attributes.get("time_unit", "").lower())
    load_unit = library.attributes.get("capacitive_load_unit", [])
    load_scale = LOAD_UNITS.get(load_unit[1].lower(), None) if len(load_unit) == 2 else None
    if time_scale is None or load_scale is None:
        raise ValueError(f"{path}: time unit {library.attributes.get('time_unit')} or load unit {load_unit} not read")
    load_scale *= float(load_unit[0])
    templates = {}
    for template in library.groups("lu_table_template"):
        templates[template.args[0]] = {
            key: value for key, value in template.attributes.items() if key.startswith(("variable_", "index_"))}
    cells = library.groups("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell, found {len(cells)}")
    pins = {}
    for pin in cells[0].groups("pin") + [member for bus in cells[0].groups("bus") for member in bus.groups("pin")]:
        for name in pin.args:
            pins[name] = pin
    return pins, templates, time_scale, load_scale


def read_derates(path):
    """The constraints' own late and early derates, which apply to every cell and net"""
    derates = {"late": set(), "early": set()}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[" in line:
            continue
        for side in derates:
            if f"-{side}" in words:
                derates[side].add(float(words[-1]))
    if any(len(values) != 1 for values in derates.values()):
        raise ValueError(f"{path}: expected one global late and one global early derate, found {derates}")
    return {side: values.pop() for side, values in derates.items()}


def arc_value(pin, row, templates, time_scale, load_scale):
    """The Liberty value for one row of the timing figures, in ps"""
    check = row["check"]
    timings = [timing for timing in pin.groups("timing")
               if timing.attributes.get("timing_type") == TIMING_TYPES[check]
               and timing.attributes.get("related_pin") == "clk"]
    if not timings:
        raise ValueError(f"no {TIMING_TYPES[check]} arc from clk")
    # A timer adds the model's own pin capacitance to the load outside
    pin_load = float(pin.attributes.get("capacitance", 0) or 0)
    inputs = {"total_output_net_capacitance": float(row["load_ff"] or 0) / load_scale + pin_load,
              "constrained_pin_transition": float(row["data_slew_ps"] or 0) / time_scale}
    for variable in SLEW_VARIABLES:
        inputs[variable] = float(row["clock_slew_ps"]) / time_scale
    name = f"cell_{row['edge']}" if check == "clock_to_output" else f"{row['edge']}_constraint"
    values = []
    for timing in timings:
        tables = timing.groups(name)
        if len(tables) != 1:
            raise ValueError(f"{TIMING_TYPES[check]} arc without one {name} table")
        values.append(Table(tables[0], templates).lookup(inputs) * time_scale)
    # Early and late clock-to-output stand in separate groups
    return min(values) if row["side"] == "early" else max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, type=Path)
    parser.add_argument("--timing", required=True, type=Path, help="port figures of the timer")
    parser.add_argument("--sdc", required=True, type=Path, help="constraints that the timer read")
    parser.add_argument("--ports", required=True, help="ports that the timer was asked for, in one argument")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    arguments = parser.parse_args()

    print(f"liberty: reading {arguments.liberty}")
    try:
        pins, templates, time_scale, load_scale = load_model(arguments.liberty)
        derates = read_derates(arguments.sdc)
        with arguments.timing.open() as stream:
            rows = list(csv.DictReader(stream, delimiter="\t"))
    except (OSError, ValueError) as error:
        print(f"liberty: FAILED, {error}")
        return 1
    if not rows:
        print(f"liberty: FAILED, no figures in {arguments.timing}")
        return 1
    print(f"liberty: {len(rows)} figures from {arguments.timing.name}, tolerance {arguments.tolerance:.0f} ps")
    print(f"liberty: clock-to-output arcs carry no derate, so they take the constraints' "
          f"{derates['late']:.2f} late and {derates['early']:.2f} early here, as at the top")

    # Compare each figure with the model's arc at the same slew and load
    failed = 0
    missing = 0
    seen = set()
    for row in rows:
        label = f"{row['port']} {row['check']} {row['side']} {row['edge']}"
        seen.add((row["port"], row["check"], row["side"], row["edge"]))
        pin = pins.get(row["port"])
        try:
            if pin is None:
                raise ValueError("no such pin in the model")
            model = arc_value(pin, row, templates, time_scale, load_scale)
        except ValueError as error:
            print(f"liberty: {label} FAILED, {error}")
            failed += 1
            continue
        if row["check"] == "clock_to_output":
            model *= derates[row["side"]]
        timer = float(row["value_ps"])
        difference = model - timer
        status = "ok" if abs(difference) <= arguments.tolerance else "FAILED"
        failed += status != "ok"
        print(f"liberty: {label:36} model {model:7.1f} ps, timer {timer:7.1f} ps, "
              f"{difference:+6.1f} ps {status}")

    # Every port asked for needs both edges on both sides
    for port in arguments.ports.split():
        kinds = {(check, side) for (name, check, side, _) in seen if name == port}
        if not kinds:
            print(f"liberty: {port} FAILED, no figure from the timer")
            missing += 1
        elif len(kinds) != 2:
            print(f"liberty: {port} FAILED, only {' and '.join(check for check, _ in sorted(kinds))} figures")
            missing += 1
        for check, side in sorted(kinds):
            for edge in ("rise", "fall"):
                if (port, check, side, edge) not in seen:
                    print(f"liberty: {port} {check} {side} {edge} FAILED, no figure from the timer")
                    missing += 1

    status = "FAILED" if failed or missing else "passed"
    print(f"liberty: {status}, {len(rows) - failed} of {len(rows)} figures within {arguments.tolerance:.0f} ps"
          + (f", {missing} missing" if missing else ""))
    return 1 if failed or missing else 0


if __name__ == "__main__":
    sys.exit(main())
