#!/usr/bin/env python3
# Write a netlist with two scan chains crossed

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="stitched chain report of the netlist")
parser.add_argument("--output", required=True)
parser.add_argument("--first", default="2:300", help="chain:position of the first link")
parser.add_argument("--second", default="5:600", help="chain:position of the second link")
args = parser.parse_args()

# read the chain order
chains = {}
with open(args.chains) as report:
    for line in report:
        match = re.match(r"chain (\d+) length", line)
        if match:
            current = chains.setdefault(int(match.group(1)), [])
        elif line.startswith("  "):
            current.append(line.strip().replace("\\", ""))


def flop(link):
    chain, position = (int(value) for value in link.split(":"))
    return chains[chain][position]


first = flop(args.first)
second = flop(args.second)

# find the scan data input of each flip-flop
text = open(args.netlist).read()
pins = {}
for name in (first, second):
    head = re.search(r"^\s*sg13g2_sdf\w+\s+\\" + re.escape(name) + r" \s*\(", text, re.M)
    if not head:
        sys.exit(f"scan_swap: no flip-flop {name} in {args.netlist}")
    body_end = text.index(");", head.end())
    scan_data = re.compile(r"\.SCD\(([^()]*)\)").search(text, head.end(), body_end)
    if not scan_data:
        sys.exit(f"scan_swap: {name} has no SCD connection")
    pins[name] = scan_data

# swap the two connections, the later one first so that the earlier offsets hold
later, earlier = sorted(pins.values(), key=lambda match: match.start(), reverse=True)
text = (text[:earlier.start(1)] + later.group(1) + text[earlier.end(1):later.start(1)]
        + earlier.group(1) + text[later.end(1):])
open(args.output, "w").write(text)
print(f"scan_swap: wrote {args.output} with the scan inputs of {first} ({args.first}) "
      f"and {second} ({args.second}) exchanged")
