"""Laon-WPK equivalence job for eqcheck."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def strip_ports(text, ports):
    """Turn outputs of the top that the reference lacks into plain wires."""
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, count = re.subn(rf"\b{re.escape(port)}\s*,\s*|,\s*{re.escape(port)}\b(?=\s*$)", "", header)
        if not count:
            sys.exit(f"eqcheck_job: the netlist has no port {port}")
        body = re.sub(rf"^(\s*)output(\s*(\[[^\]]*\])?\s*{re.escape(port)}\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    return header + body


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="working folder; its in/ holds the reference already")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--libraries", required=True, help="file with one Liberty path a line")
    parser.add_argument("--top", default="wpk")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.dir)
    inputs = work / "in"
    reference = inputs / "ref.v"
    if not reference.exists():
        sys.exit(f"eqcheck_job: {reference} is missing")

    # Copy the netlist without the ports that the reference leaves out
    print(f"eqcheck_job: copying {args.netlist} without {', '.join(args.remove_port) or 'no port'}")
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(strip_ports(netlist, args.remove_port))

    # Copy the synthesis stages that guide the proof
    shutil.rmtree(inputs / "stages", ignore_errors=True)
    shutil.copytree(args.stages, inputs / "stages")

    # Hold an x of the reference to one value that the netlist must match whatever it is: no unknown
    # value of the RTL is an allowance. The findings are printed, so that a new one shows in the log.
    findings = Path(str(reference) + ".findings")
    if not findings.exists():
        sys.exit(f"eqcheck_job: {findings} is missing")
    unknowns = [line for line in findings.read_text().splitlines()
                if line.strip() and line.split()[0] in {"x", "undriven", "full_case", "parallel_case"}]
    for line in unknowns:
        print(f"eqcheck_job: reference finding '{line}'")
    golden_x = "free"

    libraries = [line.strip() for line in Path(args.libraries).read_text().splitlines() if line.strip()]
    constants = ", ".join(item.replace("=", ": ") for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    # Glitches between unrelated clocks can't be judged, so the rule is off where there are several
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {work / 'job.yaml'} (golden_x {golden_x}, clocks {', '.join(args.clock)})")


if __name__ == "__main__":
    main()
