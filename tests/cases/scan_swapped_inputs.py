#!/usr/bin/env python3
# Writes a copy of a netlist in which two cells of one scan chain have their scan inputs
# swapped, which breaks the chain into a shorter chain and a loop.

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Netlist copy with two scan inputs swapped.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", type=int, default=1)
parser.add_argument("--positions", type=int, nargs=2, default=[100, 200])
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

cells = {}
for line in Path(arguments.chains).read_text().splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] == str(arguments.chain):
        cells[int(fields[1])] = fields[2].replace("\\", "")
names = [cells.get(position) for position in arguments.positions]
if None in names:
    sys.exit(f"chain {arguments.chain} has no cell at positions {arguments.positions}")

text = Path(arguments.netlist).read_text()
spans = []
for name in names:
    match = re.search(r"\\" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"cell {name} not found in {arguments.netlist}")
    scan_input = re.search(r"\.SCD\(([^()]*)\)", match.group(1))
    if not scan_input:
        sys.exit(f"cell {name} has no SCD connection")
    spans.append((match.start(1) + scan_input.start(1), match.start(1) + scan_input.end(1), scan_input.group(1)))

(first_start, first_end, first_net), (second_start, second_end, second_net) = sorted(spans)
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(text)
print(f"swapped the scan inputs of {names[0]} ({first_net.strip()}) and {names[1]} ({second_net.strip()})")
