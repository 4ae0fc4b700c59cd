#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Partition netlist copy in which one engine entry's clock gate is "
                                             "tied open, or one of its flops takes the clock from in front of it.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--fault", required=True, choices=["tied", "bypassed"])
parser.add_argument("--entry", default=r"u_group[0].u_slice.g_entry[0].u_entry.")
parser.add_argument("--flop", default="x_q[10]")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()


def cell(name):
    match = re.search(r"\\" + re.escape(name) + r"\S*\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"cell {name} not found in {arguments.netlist}")
    return match


def pin(match, name):
    found = re.search(r"\." + name + r"\(([^()]*)\)", match.group(1))
    if not found:
        sys.exit(f"no {name} pin on {match.group(0)[:80]}")
    return match.start(1) + found.start(1), match.start(1) + found.end(1), found.group(1).strip()


gate = cell(arguments.entry + "u_entry_gate.u_cell")
if arguments.fault == "tied":
    start, end, old = pin(gate, "GATE")
    text = text[:start] + "1'b1" + text[end:]
    change = f"tied GATE of {arguments.entry}u_entry_gate.u_cell high, in place of {old}"
else:
    clock = pin(gate, "CLK")[2]
    start, end, old = pin(cell(arguments.entry + arguments.flop), "CLK")
    text = text[:start] + clock + text[end:]
    change = f"moved the clock of {arguments.entry}{arguments.flop} from {old} to {clock}, in front of its gate"
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(text)
print(change)
