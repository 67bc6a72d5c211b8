#!/usr/bin/env python3
# Layout figures against the plan

import argparse
import pathlib
import sys

from check_slack import read_pending
from layout_targets import UTILIZATION

# Utilization is held to the same band as the floorplan check's placed figure: one point under
# the target to ten over, which leaves room for repair buffers.
PLAN = {
    "osc_degree": {"partitions": 0, "clocks": ["clk"]},
    "pointsman_osc": {"partitions": 4, "clocks": ["clk", "clk_axi", "tck"]},
}
UTILIZATION_UNDER = 1.0
UTILIZATION_OVER = 10.0

# Channels are 40 um at most and fall on the track grid just under it
CHANNEL = (39.8, 40.0)
CLOCK_FIGURES = ["insertion_min_ns", "insertion_max_ns", "setup_skew_ns", "hold_skew_ns"]


def read_report(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            raise ValueError("%s line %d: not a key and a value: %s" % (path, number, line))
        figures[words[0]] = words[1]
    return figures


def number(figures, key):
    return float(figures[key]) if key in figures else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(PLAN))
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--estimated-parasitics", action="store_true",
                        help="accept parasitics estimated from placement, for a level not yet routed")
    parser.add_argument("--report", action="append", required=True, type=pathlib.Path, dest="reports",
                        help="the report of one corner, once for each")
    parser.add_argument("--pending", type=pathlib.Path, help="the pending list of known misses")
    args = parser.parse_args()

    plan = PLAN[args.level]
    target = UTILIZATION[args.level]
    passed = 0
    failed = 0

    def verdict(good, text):
        nonlocal passed, failed
        print("%s %s" % ("PASS" if good else "FAIL", text), flush=True)
        if good:
            passed += 1
        else:
            failed += 1

    # Read the pending list; a utilization miss is listed under the check's own key
    pending = {}
    if args.pending is not None:
        if not args.pending.exists():
            verdict(False, "pending list: %s not found" % args.pending)
        pending = read_pending(args.pending)
    pending_key = "check-layout-report-utilization-" + args.level
    listed = pending_key in pending
    misses = 0

    # Read the reports and find each corner
    by_corner = {}
    for path in args.reports:
        try:
            figures = read_report(path)
        except (OSError, ValueError) as error:
            verdict(False, "report: %s" % error)
            continue
        if figures.get("level") != args.level:
            verdict(False, "report %s: level %s, %s wanted" % (path, figures.get("level"), args.level))
            continue
        by_corner[figures.get("corner")] = figures
        print("check_layout_report: %s %s corner from %s" % (args.level, figures.get("corner"), path), flush=True)

    for corner in args.corners:
        figures = by_corner.get(corner)
        if figures is None:
            verdict(False, "%s: no report of the %s corner" % (args.level, corner))
            continue

        # Parasitics from extraction
        parasitics = figures.get("parasitics", "missing")
        extracted = parasitics.endswith(".spef")
        verdict(extracted or (parasitics == "placement" and args.estimated_parasitics),
                "%s %s parasitics: %s" % (args.level, corner, parasitics if extracted else parasitics + ", not extracted"))

        # Utilization
        low = target - UTILIZATION_UNDER
        high = target + UTILIZATION_OVER
        utilization = number(figures, "utilization_pct")
        shown = "%.2f%%" % utilization if utilization is not None else "missing"
        text = "%s %s utilization: %s (%.0f%% to %.0f%%)" % (args.level, corner, shown, low, high)
        if utilization is None:
            verdict(False, text)
        elif low <= utilization <= high:
            verdict(True, text)
        else:
            misses += 1
            verdict(listed, text + (", %s (listed miss)" % pending_key if listed else
                                    ", and %s is not listed in %s" % (pending_key, args.pending or "a pending list")))

        # Channels between the partitions
        partitions = number(figures, "partitions")
        verdict(partitions == plan["partitions"], "%s %s partitions: %s (%d)" %
                (args.level, corner, figures.get("partitions", "missing"), plan["partitions"]))
        channels = {key: value for key, value in figures.items() if key.startswith("channel_")}
        wanted = max(plan["partitions"] - 1, 0)
        verdict(len(channels) == wanted, "%s %s channels: %d reported (%d)" %
                (args.level, corner, len(channels), wanted))
        for key, value in sorted(channels.items()):
            width = float(value)
            verdict(CHANNEL[0] <= width <= CHANNEL[1], "%s %s %s: %.3f um (%.1f to %.1f)" %
                    (args.level, corner, key[len("channel_"):-len("_um")], width, CHANNEL[0], CHANNEL[1]))

        # Clocks: reported, with no limit in the plan
        for clock in plan["clocks"]:
            keys = ["clock_%s_%s" % (clock, figure) for figure in CLOCK_FIGURES]
            missing = [key for key in keys if key not in figures]
            if missing:
                verdict(False, "%s %s clock %s: no %s" % (args.level, corner, clock, " ".join(missing)))
                continue
            print("     %s %s clock %s: insertion %s to %s ns, setup skew %s ns, hold skew %s ns" %
                  ((args.level, corner, clock) + tuple(figures[key] for key in keys)), flush=True)
            passed += 1

    if listed and misses == 0:
        verdict(False, "%s utilization: met, but listed as %s in %s" % (args.level, pending_key, args.pending))

    print("%s layout report: %d passed, %d failed" % ("PASS" if failed == 0 else "FAIL", passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
