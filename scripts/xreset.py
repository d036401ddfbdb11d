#!/usr/bin/env python3
# Reset from unknown state check

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

OUTPUTS = 9


def say(text):
    netlist_sim.say("xreset", text)


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    netlist = os.path.join(args.out, "netlist.v")
    text, renamed = netlist_sim.copy_netlist(args.netlist, netlist)
    cells, _ = netlist_sim.parse_netlist(text)
    flops = sum(1 for cell, _ in cells.values() if cell.startswith(("DFF", "SDF")))
    say(f"{args.netlist}: {len(cells)} cells, {flops} flops, {renamed} of the L and SL flavours simulated as RVT")
    files = netlist_sim.cell_models(args.flow_home) + netlist_sim.macro_models(args.macros)
    files += [netlist, args.harness]
    netlist_sim.write_file_list(os.path.join(args.out, "files.f"), files)


def judge(args):
    try:
        with open(args.log, errors="replace") as handle:
            lines = [line.rstrip() for line in handle]
    except OSError:
        lines = []
    results = [line for line in lines if re.match(r"^(xreset: rst_n |output |apb read: )", line)]
    for line in results:
        say(line.removeprefix("xreset: "))
    outputs = [line for line in results if line.startswith("output ")]
    verdicts = [line for line in lines if line.startswith("XRESET ")]
    if args.status != 0:
        say(f"the simulator exited with {args.status}")
    if len(outputs) != OUTPUTS:
        say(f"{len(outputs)} output results in {args.log}, expected {OUTPUTS}")
    passed = (args.status == 0 and len(outputs) == OUTPUTS and verdicts == ["XRESET PASS"]
              and not any(" FAIL" in line for line in results))
    if passed:
        say("PASS, every control output is known from the tenth edge after reset and the readies rise")
        return 0
    say(f"FAIL (see {args.log})")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--macros", default="sim/macros")
    parser.add_argument("--harness", default="scripts/xreset_tb.sv")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--log")
    parser.add_argument("--status", type=int, default=0)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
