#!/usr/bin/env python3
# Flat timing against the pending list

import argparse
import pathlib
import sys

FIGURES = ["setup_wns_ns", "setup_tns_ns", "hold_wns_ns", "hold_tns_ns"]

# Registers on port paths keep within 3% of the period or 0.5 ns of their clock's mean arrival,
# whichever is larger, as sign-off holds them in a level with macros. Flat timing holds the
# partitions' port registers to it too, which sign-off of the top sees only through the views.
PORT_SPREAD_SHARE = 0.03
PORT_SPREAD_NS = 0.5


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


def read_pending(path):
    rows = {}
    if not path.exists():
        return rows
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#"):
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True, type=pathlib.Path)
    parser.add_argument("--modes", nargs="+", default=["func", "scan", "mbist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--copies", type=int, default=4, help="partition copies that the top holds")
    parser.add_argument("--without-top-parasitics", action="store_true",
                        help="accept a top timed without its own parasitics, for a top not yet routed")
    parser.add_argument("--report", action="append", required=True, type=pathlib.Path, dest="reports",
                        help="the report of one mode at one corner, once for each")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    passed = 0
    failed = 0

    def verdict(good, text):
        nonlocal passed, failed
        print("%s %s" % ("PASS" if good else "FAIL", text), flush=True)
        if good:
            passed += 1
        else:
            failed += 1

    # Read the reports and find each mode and corner
    runs = {}
    for path in args.reports:
        try:
            figures = read_report(path)
        except (OSError, ValueError) as error:
            verdict(False, "report: %s" % error)
            continue
        key = (figures.get("mode"), figures.get("corner"))
        if key in runs:
            verdict(False, "report %s: mode %s at the %s corner given twice" % ((path,) + key))
        runs[key] = (path, figures)
        print("check_flat_timing: mode %s at the %s corner from %s" % (key + (path,)), flush=True)

    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner) not in runs:
                verdict(False, "flat %s %s: no report" % (mode, corner))
                continue
            path, figures = runs[(mode, corner)]
            missing = [name for name in FIGURES if name not in figures]
            if missing:
                verdict(False, "flat %s %s: %s lacks %s" % (mode, corner, path, " ".join(missing)))
                continue

            # What the run read
            copies = int(figures.get("partition_copies", "0"))
            verdict(copies == args.copies, "flat %s %s: %d partition copies with parasitics (%d)" %
                    (mode, corner, copies, args.copies))
            parasitics = figures.get("top_parasitics", "none")
            verdict(parasitics != "none" or args.without_top_parasitics,
                    "flat %s %s: top parasitics %s" % (mode, corner, parasitics))

            # Clock arrival at the port registers of every clock, across the hierarchy
            clocks = sorted(key[len("clock_"):-len("_port_registers")] for key in figures
                            if key.startswith("clock_") and key.endswith("_port_registers"))
            verdict(bool(clocks), "flat %s %s: port registers reported for %s" %
                    (mode, corner, " ".join(clocks) if clocks else "no clock"))
            for clock in clocks:
                try:
                    spread = float(figures["clock_%s_port_spread_ns" % clock])
                    period = float(figures["clock_%s_period_ns" % clock])
                    mean = float(figures["clock_%s_port_mean_ns" % clock])
                    count = int(figures["clock_%s_port_registers" % clock])
                except (KeyError, ValueError) as error:
                    verdict(False, "flat %s %s clock %s: unread figure %s" % (mode, corner, clock, error))
                    continue
                limit = max(PORT_SPREAD_SHARE * period, PORT_SPREAD_NS)
                verdict(spread <= limit, "flat %s %s clock %s: %d port registers within %.3f ns of their mean "
                        "arrival %.3f ns (at most %.3f)" % (mode, corner, clock, count, spread, mean, limit))

            # Negative slack only where the pending list names it
            for check in ("setup", "hold"):
                key = "flat-%s-%s-%s" % (check, mode, corner)
                wns = float(figures["%s_wns_ns" % check])
                tns = float(figures["%s_tns_ns" % check])
                worst = figures.get("%s_worst_pin" % check, "")
                listed = key in pending
                if wns < 0 and not listed:
                    verdict(False, "%s: worst %s slack %.3f ns (tns %.3f ns) at %s is not listed in %s" %
                            (key, check, wns, tns, worst, args.pending))
                elif wns >= 0 and listed:
                    verdict(False, "%s: listed in %s but the worst %s slack is %.3f ns" %
                            (key, args.pending, check, wns))
                else:
                    state = "listed miss" if listed else "met"
                    verdict(True, "%s: worst %s slack %.3f ns, tns %.3f ns (%s)" % (key, check, wns, tns, state))

    print("%s flat timing: %d passed, %d failed" % ("PASS" if failed == 0 else "FAIL", passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
