#!/usr/bin/env python3
"""Path excerpt: the worst path of one clock group from a timing report."""

import argparse
import sys


def paths(lines):
    block = []
    for line in lines:
        if line.startswith("Startpoint:") and block:
            yield block
            block = []
        if line.startswith("Startpoint:") or block:
            block.append(line.rstrip("\n"))
    if block:
        yield block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--group", default="clk")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    with open(args.report) as handle:
        lines = handle.readlines()
    for block in paths(lines):
        if f"Path Group: {args.group}" not in block:
            continue
        end = next((i for i, line in enumerate(block) if line.strip().endswith(("(MET)", "(VIOLATED)"))), None)
        if end is None:
            print(f"path excerpt: FAILED, the first {args.group} path of {args.report} has no slack line")
            return 1
        print(f"# {args.title}")
        print(f"# worst path of group {args.group}, cut from the timing report by scripts/path_excerpt.py")
        print("\n".join(block[:end + 1]))
        print()
        return 0
    print(f"path excerpt: FAILED, no path of group {args.group} in {args.report}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
