#!/usr/bin/env python3
# Write a sign-off run's supply currents scaled up

import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="sign-off run folder that holds ir/NET.current.csv")
parser.add_argument("--output", required=True, help="folder to hold the scaled ir/NET.current.csv")
parser.add_argument("--factor", type=float, default=3.0)
parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
args = parser.parse_args()

os.makedirs(os.path.join(args.output, "ir"), exist_ok=True)
for net in args.nets:
    source_path = os.path.join(args.run, "ir", "%s.current.csv" % net)
    target_path = os.path.join(args.output, "ir", "%s.current.csv" % net)
    if not os.path.exists(source_path):
        sys.exit("em_current_scaled: no %s" % source_path)

    # scale the current column, keep the header and the nodes
    with open(source_path, newline="") as source, open(target_path, "w", newline="") as target:
        rows = csv.reader(source)
        writer = csv.writer(target, lineterminator="\n")
        writer.writerow(next(rows))
        count = 0
        for row in rows:
            row[6] = "%.4e" % (float(row[6]) * args.factor)
            writer.writerow(row)
            count += 1
    print("em_current_scaled: wrote %s, %d segments at %.1f times" % (target_path, count, args.factor))
