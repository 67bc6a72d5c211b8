#!/usr/bin/env python3
"""Switch schedule demand against what the design provides, by frame length."""

import argparse
import math

# Line model of the rate runs: one 16-bit word a cycle, 18,792 payload words in
# 19,440, one closing flag a frame, FCS of 4 octets.
PAYLOAD_OCTETS_PER_CYCLE = 2 * 18792 / 19440
FCS_OCTETS = 4
FLAG_BITS = 8

# What the schedule provides, a cycle
BANKS = 4
BURST_STARTS = 4           # one a bank
BANK_WORDS = 4             # one 64-bit access a bank
REQUEST_PATHS = 2          # queue-manager ingress requests
FREE_LIST_TAKES = 2        # spare cells refilled from the bank free lists
POP_PATHS = 2              # queue-manager pops
FREE_PATHS = 5             # cells returned to the free lists
EGRESS_DECISION = 2        # cycles between a degree egress's decisions
HOST_DECISION = 2          # cycles between host egress decisions
HOST_FRAME_START = 4       # cycles between host ingress frame starts
TX_PORT = 1.0              # partition transmit SRAM accesses
TX_POOL = 16
DCC_CELLS = 2              # cells of each data communications channel
PAYLOAD_CELLS = 12         # cells of the payload channels
OWN_CELLS = 2              # cells of each open payload channel; the rest are spare
TX_CREDIT_LIMIT = 8        # cells a channel may hold
CREDIT_LOOP = 19           # cycles from a one-beat cell's read to its refill
LEAD_SLOTS = 4.5           # slots from a frame's last read to its next frame: FCS, flag and one prefetched beat


def line_bits(length, data):
    """Bits that a frame of LENGTH octets takes on the line with its flag."""
    bits = 8 * (length + FCS_OCTETS) + FLAG_BITS
    if data == "ones":
        bits += (8 * length) // 5
    return bits


def cells(length):
    sizes = []
    left = length
    while left > 0:
        sizes.append(min(64, left))
        left -= 64
    return sizes


def frame_figures(length):
    sizes = cells(length)
    beats = [math.ceil(size / 4) for size in sizes]
    return {
        "cells": len(sizes),
        "beats": sum(beats),
        "words": sum(math.ceil(b / 2) for b in beats),
        "bursts": sum(math.ceil(math.ceil(min(b, 8) / 2) / 2) + math.ceil(math.ceil(max(b - 8, 0) / 2) / 2)
                      for b in beats),
    }


def demand(length, data):
    """Demand a cycle with four degrees at line rate both ways and the host at full rate both ways."""
    frame = frame_figures(length)
    degree = PAYLOAD_OCTETS_PER_CYCLE * 8 / line_bits(length, data)
    host = min(1 / frame["beats"], 1 / HOST_FRAME_START)
    degree_requests = 1 if frame["cells"] == 1 else 3
    host_requests = 2 if frame["cells"] == 1 else 3
    ports = 8 * degree + 2 * host
    return {
        "degree_frames": degree,
        "host_frames": host,
        "burst_starts": ports * frame["bursts"],
        "bank_words": ports * frame["words"],
        "requests": 4 * degree * degree_requests + host * host_requests,
        "takes": (4 * degree + host) * frame["cells"],
        "pops": (4 * degree + host) * frame["cells"],
        "frees": (4 * degree + host) * frame["cells"],
        "egress_decisions": degree * frame["cells"],
        "host_decisions": host * frame["cells"],
        "tx_port": 2 * degree * frame["beats"],
    }


PROVIDED = {
    "burst_starts": ("Bank burst starts", BURST_STARTS),
    "bank_words": ("Bank accesses (64 bits)", BANK_WORDS),
    "requests": ("Queue-manager ingress requests", REQUEST_PATHS),
    "takes": ("Free-list takes", FREE_LIST_TAKES),
    "pops": ("Queue-manager pops", POP_PATHS),
    "frees": ("Cells freed", FREE_PATHS),
    "egress_decisions": ("Decisions of one degree egress", 1 / EGRESS_DECISION),
    "host_decisions": ("Host egress decisions", 1 / HOST_DECISION),
    "tx_port": ("Transmit SRAM port of one partition", TX_PORT),
}


def calendars(channels):
    """Payload shares of the rate runs' calendars at a value of PAYLOAD_CHANNELS."""
    result = {"one channel": [64]}
    result["equal shares"] = [64 // channels + (1 if k < 64 % channels else 0) for k in range(channels)]
    if channels >= 2:
        for name, split in (("48/16", [48, 16]), ("32/32", [32, 32]), ("31/33", [31, 33]),
                            ("61/3 block", [61, 3]), ("59/5 block", [59, 5])):
            result[name] = split
    if channels >= 3:
        result["one large, others 1 entry"] = [64 - (channels - 1)] + [1] * (channels - 1)
    if channels == 5:
        result["3/17/26/9/9 blocks"] = [3, 17, 26, 9, 9]
    return result


def credit_need(length, data, entries):
    """Cells that a channel with ENTRIES of 64 calendar entries holds to stay ahead of its slots."""
    frame = frame_figures(length)
    share = entries / 64
    rate = PAYLOAD_OCTETS_PER_CYCLE * 8 / line_bits(length, data) * share * frame["cells"]
    lead = LEAD_SLOTS / (share * PAYLOAD_OCTETS_PER_CYCLE / 2)
    return math.ceil(max(0.0, CREDIT_LOOP - lead) * rate) + frame["cells"]


def credit_table(lengths):
    """Worst case of each calendar: the largest channel's need and the spares that all needs take."""
    rows = []
    for channels in range(1, 6):
        for name, shares in calendars(channels).items():
            open_channels = len(shares)
            own = OWN_CELLS
            spare = PAYLOAD_CELLS - open_channels * own
            worst = None
            for data in ("ones", "random"):
                for length in lengths:
                    needs = [credit_need(length, data, entries) for entries in shares]
                    borrowed = sum(max(0, need - own) for need in needs)
                    largest = max(needs)
                    fits = largest <= TX_CREDIT_LIMIT and borrowed <= spare
                    score = (not fits, borrowed - spare, largest)
                    if worst is None or score > worst[0]:
                        worst = (score, length, data, largest, borrowed, fits)
            rows.append((channels, name, own, spare, worst))
    return rows


def table(title, headers, rows, widths):
    lines = [".. list-table:: " + title, "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [headers] + rows:
        lines.append("   * - " + str(row[0]))
        for cell in row[1:]:
            lines.append("     - " + str(cell))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    lengths = range(4, 129)

    # find each resource's worst length
    print("schedule_demand: frame lengths 4 to 128, all-ones and random data")
    worst = {}
    for data in ("ones", "random"):
        for length in lengths:
            figures = demand(length, data)
            for key in PROVIDED:
                if key not in worst or figures[key] > worst[key][0]:
                    worst[key] = (figures[key], length, data)
    rows = []
    for key, (label, provided) in PROVIDED.items():
        value, length, data = worst[key]
        rows.append((label, f"{provided:.2f}", f"{value:.3f}", f"{length} B {data}",
                     f"{100 * (1 - value / provided):.0f}%"))
        print(f"schedule_demand: {label}: {value:.3f} of {provided:.2f} at {length} B {data}")

    # show a few lengths in full
    sample = []
    for length, data in ((4, "random"), (4, "ones"), (9, "random"), (16, "random"), (64, "ones"),
                         (65, "random"), (121, "random"), (128, "ones")):
        figures = demand(length, data)
        sample.append((f"{length} B {data}", f"{figures['degree_frames']:.4f}", f"{figures['host_frames']:.4f}",
                       f"{figures['burst_starts']:.2f}", f"{figures['bank_words']:.2f}",
                       f"{figures['requests']:.2f}", f"{figures['pops']:.2f}",
                       f"{figures['egress_decisions']:.3f}", f"{figures['tx_port']:.3f}"))

    credit_rows = []
    for channels, name, own, spare, (score, length, data, largest, borrowed, fits) in credit_table(lengths):
        credit_rows.append((channels, name, own, f"{length} B {data}", largest, f"{borrowed} of {spare}",
                            "yes" if fits else "no"))
        if not fits:
            print(f"schedule_demand: cells short at PAYLOAD_CHANNELS {channels}, {name}, {length} B {data}")

    out = [".. Generated by scripts/schedule_demand.py; edit the script, not this file.", ""]
    out += table("Worst demand a cycle, frame lengths 4 to 128 bytes", ("Resource", "Provided a cycle", "Worst demand", "At", "Margin"), rows, (34, 14, 14, 20, 12))
    out += [""]
    out += table("Demand a cycle at some lengths", ("Frame", "Degree frames", "Host frames", "Burst starts", "Bank accesses", "Requests",
                  "Pops", "Egress decisions", "Transmit port"), sample, (14, 10, 10, 10, 10, 10, 10, 10, 10))
    out += [""]
    out += table("Transmit cells by calendar", ("``PAYLOAD_CHANNELS``", "Calendar", "Own cells", "Worst length",
                                                 "Largest need", "Spares taken", "Fits"),
                 credit_rows, (14, 22, 10, 16, 10, 12, 8))
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"schedule_demand: wrote {args.output}")


if __name__ == "__main__":
    main()
