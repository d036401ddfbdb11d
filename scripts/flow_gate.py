#!/usr/bin/env python3
"""Flow gate"""

import argparse
import re
import sys
from pathlib import Path

# Figures each stage prints, and the pending key that may excuse a miss: flow_STAGE_NAME,
# so that a row for one stage excuses no other
FIGURES = {
    "setup": (r"^\w+: setup worst slack (-?[\d.]+) ps", "setup_slack", lambda value: value >= 0.0),
    "hold": (r"^\w+: hold worst slack (-?[\d.]+) ps", "hold_slack", lambda value: value >= 0.0),
    "overflow": (r"^\w+: (?:first |incremental )?global route overflow (\d+)", "overflow", lambda value: value == 0),
    "router_drc": (r"^\w+: router violations (\d+)", "router_drc", lambda value: value == 0),
    "unrouted": (r"^\w+: unrouted nets (\d+)", "unrouted", lambda value: value == 0),
    "placement": (r"^\w+: placement violations (\d+)", "placement", lambda value: value == 0),
}

# Global routes that each stage runs: the placement's one; the route stage's first, the one after the
# repairs on global routes, and the incremental one after the hold repair on extracted wires
GLOBAL_ROUTES = {"place": 1, "route": 3}

STAGE_FIGURES = {
    "place": ["setup", "hold", "overflow", "placement"],
    "cts": ["setup", "hold", "placement"],
    "route": ["setup", "hold", "overflow", "router_drc", "unrouted"],
    "power": ["setup", "hold"],
}


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, choices=sorted(STAGE_FIGURES))
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    # Read the stage log and the open items
    log = Path(arguments.log)
    if not log.exists():
        print(f"flow gate: {log} is missing")
        return 1
    text = log.read_text(errors="replace")
    listed = pending_keys(arguments.pending) if Path(arguments.pending).exists() else set()

    # Judge each figure; a figure that is not printed fails
    passed, failed = 0, 0
    for name in STAGE_FIGURES[arguments.stage]:
        pattern, item, good = FIGURES[name]
        key = f"flow_{arguments.stage}_{item}"
        found = re.findall(pattern, text, re.M)
        if not found:
            print(f"flow gate: {name} FAILED (no figure in {log})")
            failed += 1
            continue
        if name == "overflow" and len(found) != GLOBAL_ROUTES[arguments.stage]:
            print(f"flow gate: {name} FAILED ({len(found)} global routes in {log}, "
                  f"{GLOBAL_ROUTES[arguments.stage]} expected)")
            failed += 1
            continue
        # Every global route of the stage counts for overflow, the last report for the rest
        value = max(float(figure) for figure in found) if name == "overflow" else float(found[-1])
        if good(value):
            print(f"flow gate: {name} ok ({value:g})")
            passed += 1
        elif key in listed:
            print(f"flow gate: {name} open ({value:g}, listed as {key})")
            passed += 1
        else:
            print(f"flow gate: {name} FAILED ({value:g}, not listed in {arguments.pending})")
            failed += 1

    print(f"flow gate: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
