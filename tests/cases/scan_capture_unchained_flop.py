#!/usr/bin/env python3
# Writes a copy of the partition netlist with one more flop, clocked by pix_clk and in no scan
# chain, as a register that stitching had missed would be.

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Partition netlist copy with a flop outside every chain.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--module", default="layer_engine")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

text = Path(arguments.netlist).read_text()
module = re.search(r"^\s*module\s+" + re.escape(arguments.module) + r"\b.*?^(\s*)endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"module {arguments.module} not found in {arguments.netlist}")

flop = "  sky130_fd_sc_hd__dfxtp_1 unchained_flop (.CLK(pix_clk), .D(1'b0), .Q());\n"
end = module.start(1)
Path(arguments.output).write_text(text[:end] + flop + text[end:])
