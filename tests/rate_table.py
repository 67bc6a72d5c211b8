#!/usr/bin/env python3
"""Line rate table from the logs of the top-level testbench's throughput run."""

import argparse
import re
import sys

STEP = re.compile(r"^RATE_STEP (\d+) (\S+) (\S+) tx ([\d.]+) rx ([\d.]+)(?: host ([\d.]+))? (PASS|FAIL)(.*)$")
POINT = re.compile(r"^RATE (\d+) (\S+) (\S+) (tx|rx) deg(\d) ch(\d) ([\d.]+) (\d+) (\d+) (\d+)$")
SETUP = re.compile(r"throughput: PAYLOAD_CHANNELS (\d+), calendar (\S+), (\S+) data")
COUNTER = re.compile(r"(DROP_\w+|deg\d (?:RX_DROPS|RX_BAD|TX_FLUSHED)\[\d\]) (\d+)")


def counter_steps(cause, totals):
    """The bench prints the totals of the counters that moved; give what moved in this step."""
    def step(match):
        name, total = match.group(1), int(match.group(2))
        moved = total - totals.get(name, 0)
        totals[name] = total
        return f"{name} +{moved}" if moved else ""
    return " ".join(COUNTER.sub(step, cause).split())


def directions(tx, rx, host, cause):
    """The directions in which a failed point misses; bench errors and a misaligned calendar
    change belong to none, so such a point is never a listed miss."""
    found = set()
    if rx < 1.0:
        found.add("line_rate-receive")
    if tx < 1.0 or "aborts" in cause or "bad frames sent" in cause or "no transmit slot" in cause:
        found.add("line_rate-transmit")
    if host is not None and (host < 1.0 or "host:" in cause):
        found.add("host_loop-lengths")
    if "bench errors" in cause or "calendar changes" in cause:
        found.add("bench")
    return found


def expand(lengths):
    result = []
    for part in lengths.split(","):
        if ":" in part:
            first, last = part.split(":")
            result.extend(range(int(first), int(last) + 1))
        else:
            result.append(int(part))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--expect", action="append", default=[],
                        help="value:calendar:data:lengths that must appear in the logs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--pending", help="the pending list; its line_rate-receive and line_rate-transmit "
                        "rows make the failed points of that direction listed misses")
    parser.add_argument("--judge", action="append",
                        help="a pending row that fails when no point of it fails (default: both line_rate rows)")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    # read every step and channel figure
    steps = {}
    points = []
    verdicts = []
    for log in args.logs:
        value = None
        verdict = "no verdict"
        totals = {}
        try:
            lines = open(log).read().splitlines()
        except OSError:
            verdicts.append((log, "missing"))
            continue
        for line in lines:
            match = SETUP.search(line)
            if match:
                value = int(match.group(1))
            match = STEP.match(line)
            if match and value is not None:
                length, data, calendar = int(match.group(1)), match.group(2), match.group(3)
                host = float(match.group(6)) if match.group(6) is not None else None
                steps[(value, calendar, data, length)] = (float(match.group(4)), float(match.group(5)),
                                                          match.group(7),
                                                          counter_steps(match.group(8).strip(), totals), host)
            match = POINT.match(line)
            if match and value is not None:
                points.append((value,) + match.groups())
            if line.startswith("BENCH "):
                verdict = line
        verdicts.append((log, verdict))

    # every expected point must have a step
    expected = []
    for item in args.expect:
        value, calendar, data, lengths = item.split(":", 3)
        for length in expand(lengths):
            expected.append((int(value), calendar, data, length))
    missing = [key for key in expected if key not in steps]
    keys = sorted(set(steps) | set(expected))

    # summary by value, calendar and data
    groups = {}
    for key in keys:
        groups.setdefault(key[:3], []).append(key)
    lines = ["Data words per payload slot by frame length, worst channel of the four degrees", ""]
    lines.append("Summary")
    lines.append("")
    header = f"{'PAYLOAD_CHANNELS':>16}  {'calendar':<8}  {'data':<6}  {'lengths':<9}  {'failed':>6}  " \
             f"{'worst transmit':<20}  {'worst receive':<20}"
    lines.append(header)
    lines.append("-" * len(header))
    failed_total = 0
    for group, members in sorted(groups.items()):
        run = [key for key in members if key in steps]
        failed = [key for key in members if key not in steps or steps[key][2] != "PASS"]
        failed_total += len(failed)
        span = f"{members[0][3]}-{members[-1][3]}"
        if run:
            worst_tx = min(run, key=lambda key: steps[key][0])
            worst_rx = min(run, key=lambda key: steps[key][1])
            tx_text = f"{steps[worst_tx][0]:.4f} at {worst_tx[3]} B"
            rx_text = f"{steps[worst_rx][1]:.4f} at {worst_rx[3]} B"
        else:
            tx_text = rx_text = "not run"
        lines.append(f"{group[0]:>16}  {group[1]:<8}  {group[2]:<6}  {span:<9}  {len(failed):>6}  "
                     f"{tx_text:<20}  {rx_text:<20}")
    lines.append("")

    # every length
    lines.append("Every length")
    lines.append("")
    header = f"{'PAYLOAD_CHANNELS':>16}  {'calendar':<8}  {'data':<6}  {'bytes':>5}  {'transmit':>8}  " \
             f"{'receive':>8}  {'host':>6}  result"
    lines.append(header)
    lines.append("-" * len(header))
    for key in keys:
        if key in steps:
            tx, rx, verdict, cause, host = steps[key]
            host_text = "" if host is None else f"{host:.4f}"
            lines.append(f"{key[0]:>16}  {key[1]:<8}  {key[2]:<6}  {key[3]:>5}  {tx:>8.4f}  {rx:>8.4f}  "
                         f"{host_text:>6}  {verdict} {cause}".rstrip())
        else:
            lines.append(f"{key[0]:>16}  {key[1]:<8}  {key[2]:<6}  {key[3]:>5}  {'':>8}  {'':>8}  FAIL not run")
    lines.append("")

    # simulations and their verdicts
    lines.append("Simulations")
    lines.append("")
    for log, verdict in verdicts:
        lines.append(f"  {log}: {verdict}")
    lines.append("")
    lines.append(f"{len(keys)} points, {failed_total} failed, {len(missing)} of them not run")

    # A failed point is a listed miss when the pending list names every direction in which it
    # misses. A point that did not run always fails, and so does a row under which nothing fails.
    if args.pending is not None:
        rows = set()
        try:
            for line in open(args.pending).read().splitlines():
                fields = line.split()
                if fields and not fields[0].startswith("#"):
                    rows.add(fields[0])
        except OSError:
            lines.append(f"FAIL the pending list {args.pending} cannot be read")
            failed_total += 1
        else:
            figure_of = {"line_rate-receive": 1, "line_rate-transmit": 0, "host_loop-lengths": 4}
            kinds = {row: [] for row in figure_of}
            judged = args.judge or ["line_rate-receive", "line_rate-transmit"]
            for key in keys:
                if key in steps and steps[key][2] != "PASS":
                    found = directions(steps[key][0], steps[key][1], steps[key][4], steps[key][3])
                    for kind in found & set(kinds):
                        kinds[kind].append(key)
                    if found and found <= rows:
                        failed_total -= 1
                    else:
                        unlisted = ", ".join(sorted(found - rows)) or "no direction"
                        lines.append(f"FAIL {key[3]} B ({key[2]}, {key[1]}, PAYLOAD_CHANNELS {key[0]}): "
                                     f"{unlisted} not listed")
            for row, members in kinds.items():
                if row in rows and members:
                    worst = min(members, key=lambda key: steps[key][figure_of[row]])
                    figure = steps[worst][figure_of[row]]
                    lines.append(f"{row}: {len(members)} points fail, worst {figure:.4f} at {worst[3]} B "
                                 f"({worst[2]}, {worst[1]}, PAYLOAD_CHANNELS {worst[0]}) (listed miss)")
                elif row in rows and row in judged:
                    lines.append(f"FAIL {row}: listed in {args.pending}, but no point of it fails")
                    failed_total += 1

    with open(args.output, "w") as table:
        table.write("\n".join(lines) + "\n")
    with open(re.sub(r"\.txt$", "", args.output) + "_channels.txt", "w") as detail:
        detail.write("PAYLOAD_CHANNELS bytes data calendar direction degree channel figure data_words slots_counted slots\n")
        for point in points:
            detail.write(" ".join(str(field) for field in point) + "\n")
    print("\n".join(lines))
    print(f"rate_table: written to {args.output}")
    return 1 if failed_total else 0


if __name__ == "__main__":
    sys.exit(main())
