#!/usr/bin/env python3
"""Hand-off manifest"""

import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    """The checked-out commit, marked dirty when tracked files differ from it"""
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "diff", "--quiet", "HEAD"]).returncode != 0
    return head + ("-dirty" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the layout run, for example route-06")
    parser.add_argument("--commit", help="commit at which the layout run was built; default: the checked-out one")
    parser.add_argument("--layout-def", type=Path, help="the routed DEF of the layout that the views come from")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9._-]*", arguments.run):
        print(f"manifest: FAILED, '{arguments.run}' is no run name; give one with RUN=")
        return 1
    revision = arguments.commit or commit()
    if not re.fullmatch(r"[0-9a-f]{7,40}(-dirty)?", revision):
        print(f"manifest: FAILED, '{revision}' is no commit")
        return 1
    print(f"manifest: run {arguments.run}, commit {revision}")

    # The bus plan names the checksum of the routed DEF it was measured on, which must be this layout's
    failed = 0
    layout_digest = None
    if arguments.layout_def:
        if arguments.layout_def.is_file():
            layout_digest = sha256(arguments.layout_def)
            print(f"manifest: routed DEF {arguments.layout_def}, SHA-256 {layout_digest}")
        else:
            print(f"manifest: FAILED, no routed DEF {arguments.layout_def}")
            failed += 1
    for path in arguments.files:
        if path.name != "bus_plan.rst" or not path.exists():
            continue
        text = path.read_text()
        found = re.search(r"^\.\. routed DEF sha256 ([0-9a-f]{64})$", text, re.MULTILINE)
        named = re.search(r"from run (\S+?),", text)
        if not arguments.layout_def:
            print(f"manifest: FAILED, {path} can't be held to the layout; give the routed DEF with --layout-def")
            failed += 1
        elif not found:
            print(f"manifest: FAILED, {path} names no routed DEF checksum; run make bus-plan first")
            failed += 1
        elif found.group(1) != layout_digest:
            print(f"manifest: FAILED, {path} was measured on another layout (routed DEF {found.group(1)[:16]}, "
                  f"not {(layout_digest or 'unread')[:16]}); run make bus-plan first")
            failed += 1
        else:
            print(f"manifest: {path.name} was measured on this layout (run {named.group(1) if named else 'unnamed'}, "
                  f"same routed DEF)")

    # One row a file
    rows = []
    for path in arguments.files:
        if not path.is_file() or path.stat().st_size == 0:
            print(f"manifest: FAILED, {path} is missing or empty")
            failed += 1
            continue
        rows.append([path.name, path.stat().st_size, sha256(path), arguments.run, revision])
        print(f"manifest: {path.name:24} {path.stat().st_size:>11} bytes  {rows[-1][2][:16]}")
    if failed:
        return 1

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with arguments.out.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "bytes", "sha256", "run", "commit"])
        writer.writerows(rows)
    print(f"manifest: wrote {arguments.out}, {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
