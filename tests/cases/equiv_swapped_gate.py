#!/usr/bin/env python3
# Netlist with one gate swapped

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

# Turn the first NAND2 into a NOR2, which has the same pins
match = re.search(r"^(\s*)sg13g2_nand2_1(\s+)(\S+)", text, re.M)
if not match:
    sys.exit("equiv_swapped_gate: no sg13g2_nand2_1 in the netlist")
text = text[:match.start()] + match.group(1) + "sg13g2_nor2_1" + match.group(2) + match.group(3) + text[match.end():]
with open(target, "w") as netlist:
    netlist.write(text)
print(f"equiv_swapped_gate: {match.group(3)} is now sg13g2_nor2_1 in {target}")
