#!/usr/bin/env python3
# Write a flat timing report with a negative slack that no pending row names

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--check", choices=["setup", "hold"], default="setup")
parser.add_argument("--slack", type=float, default=-0.25, help="ns")
args = parser.parse_args()

# set the worst slack and let the total follow it
lines = open(args.report).read().splitlines()
keys = [line.split()[0] for line in lines if line.split()]
wns = "%s_wns_ns" % args.check
tns = "%s_tns_ns" % args.check
if wns not in keys or tns not in keys:
    sys.exit("flat_timing_unlisted: %s has no %s figures" % (args.report, args.check))
for k, line in enumerate(lines):
    key = line.split()[0] if line.split() else ""
    if key == wns:
        lines[k] = "%s %.4f" % (wns, args.slack)
    elif key == tns:
        lines[k] = "%s %.4f" % (tns, min(args.slack, float(line.split()[1])))
open(args.output, "w").write("\n".join(lines) + "\n")
print("flat_timing_unlisted: wrote %s with %s slack %.3f ns" % (args.output, args.check, args.slack))
