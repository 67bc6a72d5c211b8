#!/usr/bin/env python3
# Write a layout report with one channel narrowed

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=float, default=38.0, help="um")
args = parser.parse_args()

# narrow the first channel, keep every other line
lines = open(args.report).read().splitlines()
channels = [k for k, line in enumerate(lines) if line.startswith("channel_")]
if not channels:
    sys.exit("layout_report_narrow: no channel in %s" % args.report)
key = lines[channels[0]].split()[0]
lines[channels[0]] = "%s %.3f" % (key, args.width)
open(args.output, "w").write("\n".join(lines) + "\n")
print("layout_report_narrow: wrote %s with %s at %.3f um" % (args.output, key, args.width))
