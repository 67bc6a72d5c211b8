#!/usr/bin/env python3
"""Congestion map from the global router's report"""
import argparse
import collections
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--scale", type=float, default=10.0, help="um a pixel")
args = parser.parse_args()

# Read the die from the DEF
die = None
units = 1000.0
with open(args.def_file) as handle:
    for line in handle:
        found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if found:
            die = [int(value) / units for value in found.groups()]
            break
if die is None:
    sys.exit("congestion_map: no DIEAREA in %s" % args.def_file)

# Sum the overflow of each gcell edge into pixels
width = int(die[2] / args.scale) + 1
height = int(die[3] / args.scale) + 1
overflow = [[0] * width for _ in range(height)]
kinds = collections.Counter()
nets = collections.Counter()
edges = 0
with open(args.report) as handle:
    kind = None
    for line in handle:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif "srcs:" in line:
            for net in re.findall(r"net:(\S+)", line):
                stem = re.sub(r"\\?\[\d+\\?\]", "", net)
                if not re.match(r"(_\d+_|net\d+)$", stem):
                    nets[stem] += 1
        elif "congestion:" in line:
            amount = int(re.search(r"congestion:(\d+)", line).group(1))
        elif line.strip().startswith("bbox"):
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
            x = int((values[0] + values[2]) / 2 / args.scale)
            y = int((values[1] + values[3]) / 2 / args.scale)
            if 0 <= x < width and 0 <= y < height:
                overflow[height - 1 - y][x] += amount
            kinds[kind] += amount
            edges += 1

# Write a grey map, white where the overflow is largest, and turn it into a PNG
peak = max(max(row) for row in overflow) or 1
pgm = args.png.rsplit(".", 1)[0] + ".pgm"
with open(pgm, "w") as handle:
    handle.write("P2\n%d %d\n255\n" % (width, height))
    for row in overflow:
        handle.write(" ".join(str(40 + int(215 * value / peak)) if value else "0" for value in row) + "\n")
subprocess.run(["convert", pgm, args.png], check=True)

print("congestion_map: %d edges over, %s" % (edges, ", ".join("%s %d" % item for item in kinds.items())))
print("congestion_map: peak %d tracks in one %.0f um pixel" % (peak, args.scale))
for net, count in nets.most_common(12):
    print("congestion_map: %5d  %s" % (count, net))
