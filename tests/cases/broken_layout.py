#!/usr/bin/env python3
# Write a placed DEF with an overlapping SRAM and an unconnected supply pin

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# move u_rx_ram1 onto u_rx_ram0
ram0 = re.search(r"- u_rx_ram0\.u_ram \S+ \+ \w+ \( (\d+) (\d+) \)", text)
text, moved = re.subn(r"(- u_rx_ram1\.u_ram \S+ \+ \w+ \( )\d+ \d+( \))",
                      lambda m: f"{m.group(1)}{ram0.group(1)} {ram0.group(2)}{m.group(2)}", text)

# leave the SRAMs' VDD! pins off the supply
text, dropped = re.subn(r" \( \* VDD! \)", "", text)

if not ram0 or moved != 1 or dropped < 1:
    sys.exit("broken_layout: the DEF does not have the expected SRAM and supply lines")
open(target, "w").write(text)
print(f"broken_layout: wrote {target} with u_rx_ram1 on u_rx_ram0 and VDD! unconnected")
