#!/usr/bin/env python3
# Writes a copy of the partition netlist in which flops of one chain take their clock through
# an AND with scan_en, so they shift as usual but miss the capture pulse.

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Partition netlist copy with scan flops that miss the capture pulse.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--module", default="layer_engine")
parser.add_argument("--chain", default="2")
parser.add_argument("--stride", type=int, default=16, help="gate every flop at a multiple of this position")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# About three flops in four hold their value through a capture with the check's patterns, often
# in runs of several dozen, so a single gated flop could pass by chance. Flops spread over the
# whole chain are gated instead.
cells = []
for line in Path(arguments.chains).read_text().splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] == arguments.chain and fields[1].isdigit():
        if int(fields[1]) % arguments.stride == 0:
            cells.append(fields[2].replace("\\", ""))
if not cells:
    sys.exit(f"chain {arguments.chain} not found in {arguments.chains}")

text = Path(arguments.netlist).read_text()
module = re.search(r"^\s*module\s+" + re.escape(arguments.module) + r"\b.*?^\s*endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"module {arguments.module} not found in {arguments.netlist}")
body = module.group(0)

wires = []
gates = []
for index, cell in enumerate(cells):
    name = r"\\" + re.escape(cell) + r"\s" if not re.fullmatch(r"[A-Za-z_]\w*", cell) else r"\b" + cell
    match = re.search(r"\s" + name + r"\s*\(([^;]*?)\);", body)
    if not match:
        sys.exit(f"cell {cell} not found in module {arguments.module}")
    pin = re.search(r"\.CLK\(([^()]*)\)", match.group(1))
    if not pin:
        sys.exit(f"cell {cell} has no CLK connection")
    clock = pin.group(1).strip()
    gated = f"capture_gated_clk_{index}"
    start = match.start(1) + pin.start(1)
    body = body[:start] + gated + body[match.start(1) + pin.end(1):]
    wires.append(f" wire {gated};\n")
    gates.append(f" sky130_fd_sc_hd__and2_1 capture_gate_{index} (.A({clock}), .B(scan_en), .X({gated}));\n")

# Declare the new nets ahead of the first cell, and add the gates at the end.
first = re.search(r"^\s*sky130_fd_sc_hd__", body, re.M)
end = body.rindex("endmodule")
body = body[:first.start()] + "\n" + "".join(wires) + body[first.start():end] + "".join(gates) + body[end:]
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(text[:module.start()] + body + text[module.end():])
print(f"gated the clock of {len(cells)} flops of chain {arguments.chain} with scan_en, "
      f"every {arguments.stride}th from {cells[0]}")
