#!/usr/bin/env python3
"""Read latency at the pins"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the bench's workload run")
    parser.add_argument("--limit", type=int, default=7, help="cycles from the request at the pins to data at the pins")
    arguments = parser.parse_args()

    # Take the figure that the workload run prints
    log = Path(arguments.log)
    if not log.exists():
        print(f"read latency: {log} is missing")
        return 1
    text = log.read_text(errors="replace")
    found = re.findall(r"^FIGURE read_latency_max_cycles (\d+)\s*$", text, re.M)
    if len(found) != 1:
        print(f"read latency: expected one figure in {log}, found {len(found)}")
        return 1
    if not re.search(r"^BENCH PASS\s*$", text, re.M) or "BENCH FAIL" in text:
        print(f"read latency: the run in {log} did not pass, so its figure does not count")
        return 1

    # Hold it to the limit
    cycles = int(found[0])
    if cycles > arguments.limit:
        print(f"read latency: {cycles} cycles, over the limit of {arguments.limit}: failed")
        return 1
    print(f"read latency: {cycles} cycles, limit {arguments.limit}: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
