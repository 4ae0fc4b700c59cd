#!/usr/bin/env python3
# Writes a copy of the top netlist in which flops of a pix_clk chain take their clock from the
# hclk tree. Both clocks run together in shift, so only a capture can show the fault.

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Top netlist copy with one scan flop on the wrong clock.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--chain", default="16", help="chain of the flop, as the chain file numbers it")
parser.add_argument("--position", type=int, default=10)
parser.add_argument("--stride", type=int, help="move every flop at a multiple of this position instead")
parser.add_argument("--clock-chain", default="19", help="chain whose first flop gives the wrong clock")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# A flop whose D equals its load in every pattern hides the fault, and a single one often does,
# as selected_b_q of a port 0 clock mux did at position 10. Flops spread along the chain are
# moved with --stride.
cells = {}
for line in Path(arguments.chains).read_text().splitlines():
    fields = line.split()
    if len(fields) == 3:
        cells[(fields[0], fields[1])] = fields[2].replace("\\", "")
if arguments.stride:
    targets = [cell for (chain, position), cell in cells.items()
               if chain == arguments.chain and position.isdigit() and int(position) % arguments.stride == 0]
else:
    targets = [cells[key] for key in [(arguments.chain, str(arguments.position))] if key in cells]
source = cells.get((arguments.clock_chain, "0"))
if not targets or source is None:
    sys.exit(f"no cell at chain {arguments.chain} position {arguments.position}, or chain {arguments.clock_chain} is empty")

text = Path(arguments.netlist).read_text()


def clock_pin(name):
    for pattern in (r"\\" + re.escape(name) + r"\s*\((.*?)\);", r"\s" + re.escape(name) + r"\s*\((.*?)\);"):
        match = re.search(pattern, text, re.S)
        if match:
            pin = re.search(r"\.CLK\(([^()]*)\)", match.group(1))
            if not pin:
                sys.exit(f"cell {name} has no CLK connection")
            return match.start(1) + pin.start(1), match.start(1) + pin.end(1), pin.group(1).strip()
    sys.exit(f"cell {name} not found in {arguments.netlist}")


new_net = clock_pin(source)[2]
for target in targets:
    start, end, old_net = clock_pin(target)
    if old_net == new_net:
        sys.exit(f"{target} and {source} already share the clock net {old_net}")
    text = text[:start] + new_net + text[end:]
    print(f"moved the clock of {target} from {old_net} to {new_net}, the clock of {source}")
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(text)
