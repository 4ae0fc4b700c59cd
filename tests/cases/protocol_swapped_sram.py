#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(
    description="Top netlist copy in which one SRAM macro and its bank partner trade instance names, so that "
                "the macro of that name is tested through the other collar and reported under the other fail bit.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--sram", required=True, help="u_sram_lL_bB, swapped with the other bank of its layer")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

match = re.fullmatch(r"u_sram_l([0-3])_b([01])", arguments.sram)
if not match:
    sys.exit(f"no SRAM named {arguments.sram}")
partner = f"u_sram_l{match.group(1)}_b{1 - int(match.group(2))}"

text = Path(arguments.netlist).read_text()
names = {arguments.sram: partner, partner: arguments.sram}
instance = re.compile(r"^(\s*sky130_sram_2kbyte_1rw1r_32x512_8\s+\\)(u_sram_l[0-3]_b[01])(\.u_macro\s)", re.M)
found = instance.findall(text)
if sorted(name for _, name, _ in found if name in names) != sorted(names):
    sys.exit(f"{arguments.netlist} does not hold exactly one macro instance each of {arguments.sram} and {partner}")
text = instance.sub(lambda match: match.group(1) + names.get(match.group(2), match.group(2)) + match.group(3), text)
Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.output).write_text(text)
print(f"swapped the macro instance names {arguments.sram} and {partner}")
