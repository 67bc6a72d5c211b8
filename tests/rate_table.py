#!/usr/bin/env python3
"""Line rate table from the logs of the top-level testbench's throughput run."""

import argparse
import re
import sys

STEP = re.compile(r"^RATE_STEP (\d+) (\S+) (\S+) tx ([\d.]+) rx ([\d.]+) (PASS|FAIL)(.*)$")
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
                steps[(value, calendar, data, length)] = (float(match.group(4)), float(match.group(5)),
                                                          match.group(6),
                                                          counter_steps(match.group(7).strip(), totals))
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
             f"{'receive':>8}  result"
    lines.append(header)
    lines.append("-" * len(header))
    for key in keys:
        if key in steps:
            tx, rx, verdict, cause = steps[key]
            lines.append(f"{key[0]:>16}  {key[1]:<8}  {key[2]:<6}  {key[3]:>5}  {tx:>8.4f}  {rx:>8.4f}  "
                         f"{verdict} {cause}".rstrip())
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

    # Failed points of a direction that the pending list names are listed misses. A point
    # that did not run always fails, and so does a row under which nothing fails.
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
            kinds = {"line_rate-receive": [], "line_rate-transmit": []}
            for key in keys:
                if key in steps and steps[key][2] != "PASS":
                    kind = "line_rate-receive" if steps[key][1] < 1.0 else "line_rate-transmit"
                    kinds[kind].append(key)
            for row, members in kinds.items():
                if row in rows and members:
                    worst = min(members, key=lambda key: steps[key][1 if row.endswith("receive") else 0])
                    figure = steps[worst][1 if row.endswith("receive") else 0]
                    lines.append(f"{row}: {len(members)} points fail, worst {figure:.4f} at {worst[3]} B "
                                 f"({worst[2]}, {worst[1]}, PAYLOAD_CHANNELS {worst[0]}) (listed miss)")
                    failed_total -= len(members)
                elif row in rows:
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
