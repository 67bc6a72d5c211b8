#!/usr/bin/env python3
# Release report tables

import argparse
import csv
import glob
import json
import os
import re
import sys

PEAK_FACTOR = 1.25
IR_LIMIT_PCT = 2.0
BEGIN = ".. table %s"
END = ".. end of table"


class Missing(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise Missing("no %s" % path)
    with open(path) as source:
        return source.read()


def table(header, rows):
    # Simple table, each column as wide as its widest cell
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def literal(lines):
    return "::\n\n" + "\n".join("    " + line for line in lines)


# Electromigration

def em_tables(summary_path, labels):
    summary = json.loads(read(summary_path))
    blocks = {}
    for level, label in labels.items():
        if level not in summary["levels"]:
            raise Missing("%s has no level %s" % (summary_path, level))
        entry = summary["levels"][level]
        if not entry["layers"]:
            raise Missing("%s: no layer of %s was checked (%s)" % (summary_path, level, "; ".join(entry["problems"])))
        rows = []
        for row in entry["layers"]:
            rows.append([row["layer"], row["kind"], "{:,}".format(row["segments"]), "%.4f" % row["current_ma"],
                         "%.4f" % row["limit_ma"], "%.3f" % row["ratio"], row["over"], place(row["place"])])
        text = "%s, %s.\n\n" % (level, label)
        text += table(["Layer", "Kind", "Segments", "Worst (mA)", "Limit (mA)", "Ratio", "Over", "Worst place"], rows)
        vias = [row for row in entry["layers"] if row["kind"] == "via"]
        area_rows = [[row["layer"], "%.3f" % row["ratio"], "%.4f" % row["area_current_ma"],
                      "%.4f" % row["area_limit_ma"], "%.3f" % row["area_ratio"]] for row in vias]
        text += "\n\nThe same vias with the cut layer's value read per um2 of cut:\n\n"
        text += table(["Layer", "Ratio per cut", "Worst (mA)", "Limit per um2 (mA)", "Ratio per um2"], area_rows)
        if entry["problems"]:
            text += "\n\nUnread segments:\n\n" + literal(entry["problems"][:10])
        blocks["em-%s" % level] = text
    over = {level: sum(row["over"] for row in summary["levels"][level]["layers"]) for level in labels}
    unread = sum(len(summary["levels"][level]["problems"]) for level in labels)
    rows = [[level, over[level], len(summary["levels"][level]["problems"])] for level in labels]
    blocks["em-verdict"] = table(["Level", "Over the limit", "Unread"], rows)
    if summary["failures"] != sum(over.values()) + unread:
        raise Missing("%s counts %d failures, the layers %d" % (summary_path, summary["failures"], sum(over.values()) + unread))
    return blocks


def place(text):
    # net x y to x y, width or cuts: keep the net, the first point and the width or cuts
    match = re.match(r"(\S+) ([\d.]+) ([\d.]+) to [\d.]+ [\d.]+, (.*)", text)
    if not match:
        return text
    return "%s (%.1f, %.1f), %s" % (match.group(1), float(match.group(2)), float(match.group(3)), match.group(4))


# IR drop

def ir_level(run, nets):
    figures = {}
    for net in nets:
        log = read(os.path.join(run, "ir", "%s.log" % net))
        fields = dict(re.findall(r"^(Total power|Supply voltage|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)", log, re.M))
        if len(fields) < 4:
            raise Missing("%s/ir/%s.log: no IR report" % (run, net))
        worst = None
        with open(os.path.join(run, "ir", "%s.voltage.csv" % net), newline="") as source:
            rows = csv.reader(source)
            next(rows)
            for row in rows:
                voltage = float(row[5])
                drop = -voltage if net == "VDD" else voltage
                # name a logic cell rather than the filler beside it at the same node
                filler = row[0].startswith("FILLER")
                if worst is None or (drop, not filler) > (worst[0], not worst[1].startswith("FILLER")):
                    worst = (drop, row[0], float(row[3]), float(row[4]))
        if worst is None:
            raise Missing("%s/ir/%s.voltage.csv: no node" % (run, net))
        script = read(os.path.join(run, "ir", "%s.tcl" % net))
        match = re.search(r"^set ::so::sources \[list (.*)\]\s*$", script, re.M)
        if not match:
            raise Missing("%s/ir/%s.tcl: no sources" % (run, net))
        sources = [(layer, tuple(int(value.strip('"')) for value in box.split()))
                   for layer, box in re.findall(r'\[list "(\w+)" \[list ([^\]]*)\]\]', match.group(1))]
        if not sources:
            raise Missing("%s/ir/%s.tcl: unparsed sources" % (run, net))
        report = os.path.join(run, "report.json")
        power = json.loads(read(report))["figures"].get("power_mw")
        if power is None:
            raise Missing("%s: no power_mw figure" % report)
        figures[net] = {"power_w": power * 1e-3, "supply_v": float(fields["Supply voltage"]),
                        "drop_v": float(fields["Worstcase IR drop"]), "drop_pct": float(fields["Percentage drop"]),
                        "worst": worst, "sources": sources}
    return figures


def tap_currents(run, net, sources, scale):
    # Current that leaves each source box on its own layer, summed over the segments that cross its edge
    boxes = [(layer, tuple(value * scale for value in box)) for layer, box in sources]
    totals = [0.0] * len(boxes)

    def inside(layer, x, y, box):
        return layer == box[0] and box[1][0] - 1e-6 <= x <= box[1][2] + 1e-6 and box[1][1] - 1e-6 <= y <= box[1][3] + 1e-6

    with open(os.path.join(run, "ir", "%s.current.csv" % net), newline="") as source:
        rows = csv.reader(source)
        next(rows)
        for row in rows:
            first = (row[0], float(row[1]), float(row[2]))
            second = (row[3], float(row[4]), float(row[5]))
            for k, box in enumerate(boxes):
                if inside(*first, box) != inside(*second, box):
                    totals[k] += abs(float(row[6]))
    return boxes, totals


def def_scale(def_path):
    with open(def_path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return 1.0 / int(match.group(1))
    raise Missing("%s: no UNITS line" % def_path)


def ir_tables(build, signoff, labels, top, nets):
    blocks = {}
    levels = {level: ir_level(os.path.join(signoff, level), nets) for level in labels}
    rows = []
    for level, figures in levels.items():
        for net in nets:
            entry = figures[net]
            voltage, instance, x, y = entry["worst"]
            rows.append([level, net, "%.1f" % (entry["power_w"] * 1e3), "%.2f" % (entry["drop_v"] * 1e3),
                         "%.3f" % entry["drop_pct"], "%.3f" % (entry["drop_pct"] * PEAK_FACTOR),
                         "``%s`` (%.0f, %.0f)" % (instance.replace("\\", ""), x, y), "%d on %s" % (len(entry["sources"]), entry["sources"][0][0])])
    text = "; ".join("%s: %s" % (level, label) for level, label in labels.items()) + ".\n\n"
    text += table(["Level", "Rail", "Power (mW)", "Drop (mV)", "Drop (%)", "At 1.25x (%)", "Worst node (um)", "Sources"], rows)
    blocks["ir-levels"] = text

    # Both levels' drops add, each scaled to 1.25 times peak
    rows = []
    for net in nets:
        drops = [levels[level][net]["drop_pct"] * PEAK_FACTOR for level in labels]
        total = sum(drops)
        rows.append([net] + ["%.3f" % drop for drop in drops] + ["%.3f" % total, "%.1f" % IR_LIMIT_PCT,
                                                                  "passes" if total <= IR_LIMIT_PCT else "misses"])
    blocks["ir-sum"] = table(["Rail"] + ["%s (%%)" % level for level in labels] + ["Sum (%)", "Limit (%)", "Result"], rows)

    # Current of each top tap
    scale = def_scale(os.path.join(build, top, "final.def"))
    rows = []
    for net in nets:
        boxes, totals = tap_currents(os.path.join(signoff, top), net, levels[top][net]["sources"], scale)
        for k, ((layer, box), current) in enumerate(zip(boxes, totals)):
            rows.append([net, k + 1, "(%.1f, %.1f)" % ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2),
                         "%.1f" % (current * 1e3), "%.1f" % (current * 1e3 * PEAK_FACTOR)])
        expected = levels[top][net]["power_w"] / 1.2
        rows.append([net, "sum", "", "%.1f" % (sum(totals) * 1e3), "%.1f" % (sum(totals) * 1e3 * PEAK_FACTOR)])
        if abs(sum(totals) - expected) > 0.02 * expected:
            raise Missing("%s taps carry %.1f mA in all, the power needs %.1f mA" % (net, sum(totals) * 1e3, expected * 1e3))
    blocks["ir-taps"] = table(["Rail", "Tap", "Centre (um)", "Peak (mA)", "1.25x peak (mA)"], rows)
    return blocks


# Scan shift

def scan_tables(logs, labels):
    rows = []
    summary = []
    for level, path in logs.items():
        text = read(path)
        chains = re.findall(r"^scan_shift: chain (\d+) length (\d+) \(stitched (\d+)\) (\w+)", text, re.M)
        cycles = re.search(r"^scan_shift: shifting (\d+) cycles of ([\d.]+) ns", text, re.M)
        verdict = re.search(r"^scan_shift: (\d+) passed, (\d+) failed", text, re.M)
        if not chains or not cycles or not verdict:
            raise Missing("%s: no scan shift result" % path)
        for chain, length, stitched, result in chains:
            rows.append([level, chain, "{:,}".format(int(length)), "{:,}".format(int(stitched)), result])
        summary.append([level, labels[level], len(chains), "{:,}".format(int(cycles.group(1))), cycles.group(2),
                        "%s of %d" % (verdict.group(1), len(chains))])
    blocks = {"scan-chains": table(["Level", "Chain", "Length", "Stitched", "Result"], rows),
              "scan-runs": table(["Level", "Layout", "Chains", "Cycles shifted", "Period (ns)", "Passed"], summary)}
    return blocks


# Memory BIST

def bist_row(path, netlists):
    text = read(path)
    run = re.search(r"^bench: run (\S+), seed (\d+), clk period ([\d.]+) ns", text, re.M)
    finished = re.search(r"BIST finished after about (\d+) cycles, status ([0-9a-fA-F]+)", text)
    end = re.search(r"^bench: \S+ finished at cycle (\d+) with (\d+) errors", text, re.M)
    verdict = re.search(r"^BENCH (PASS|FAIL)", text, re.M)
    if not run or not verdict:
        raise Missing("%s: no bench result" % path)
    start = re.search(r"\.(ones|seed\d)\.log$", path)
    if finished:
        status = int(finished.group(2), 16)
        flags = (status >> 2) & 0xFFFF
        outcome = "done, %d of 16 fail flags" % bin(flags).count("1") if status & 3 == 2 else "status %05x" % status
        cycles = finished.group(1)
    else:
        outcome, cycles = "no BIST result", ""
    return [netlists, start.group(1) if start else "X", "%.3g" % (1e3 / float(run.group(3))), cycles, outcome,
            end.group(2) if end else "", verdict.group(1).lower()]


def bist_tables(signoff, levels, own_log, fault_log):
    rows = []
    if own_log:
        rows.append(bist_row(own_log, "routed, both levels"))
    for level in levels:
        other = "partitions" if level != levels[0] else "top"
        for path in sorted(glob.glob(os.path.join(signoff, level, "gatesim", "final", "run.test=tap_bist*.log"))):
            rows.append(bist_row(path, "routed %s, RTL %s" % (level, other)))
    if not rows:
        raise Missing("no tap_bist log")
    blocks = {"bist-runs": table(["Netlists", "Start state", "Clock (MHz)", "BIST cycles", "Status", "Errors",
                                  "Result"], rows)}
    if fault_log and os.path.isfile(fault_log):
        # one row per forced fault of the bench's fault report: the SRAM, the fault and the flags read
        faults = re.findall(r"^BIST (stuck-at-[01]) in (\S+) word (\d+) bit (\d+): flags TAP (\w+) AXI (\w+), "
                            r"failing: (.*)$", read(fault_log), re.M)
        if not faults:
            raise Missing("%s: no forced-fault lines" % fault_log)
        verdict = re.search(r"^BENCH (PASS|FAIL)", read(fault_log), re.M)
        fault_rows = [[sram, "%s, word %s bit %s" % (kind, word, bit), tap, axi, failing.strip(),
                       "pass" if failing.strip() == sram and verdict and verdict.group(1) == "PASS" else "fail"]
                      for kind, sram, word, bit, tap, axi, failing in faults]
        blocks["bist-fault"] = table(["SRAM with the fault", "Fault", "Flags (TAP)", "Flags (AXI)",
                                      "SRAMs reported failing", "Result"], fault_rows)
    else:
        print("reports: no log of the forced-fault run at %s" % fault_log)
        blocks["bist-fault"] = "Not run yet."
    return blocks


# Clock arrival across the hierarchy

def clock_tables(build, top, modes, corners):
    rows = []
    for mode in modes:
        for corner in corners:
            path = os.path.join(build, top, "reports", "flat_%s_%s.txt" % (mode, corner))
            figures = dict(line.split() for line in read(path).splitlines() if line.strip())
            clocks = sorted((key[len("clock_"):-len("_all_pins")] for key in figures if key.endswith("_all_pins")),
                            key=len, reverse=True)
            if not clocks:
                raise Missing("%s: no clock figures" % path)
            order = {"all": "0", "top": "1", "clock_source": "2"}
            groups = []
            for key in figures:
                if not key.startswith("clock_") or not key.endswith("_pins") or key.endswith("_unreached_pins"):
                    continue
                clock = next(name for name in clocks if key.startswith("clock_%s_" % name))
                group = key[len("clock_%s_" % clock):-len("_pins")]
                groups.append((clock, order.get(group, "3" + group), group))
            for clock, rank, group in sorted(groups):
                stem = "clock_%s_%s" % (clock, group)
                rows.append([mode, corner, clock, group.replace("clock_source", "clock source"), "{:,}".format(int(figures[stem + "_pins"])),
                             "%.3f" % float(figures[stem + "_insertion_min_ns"]),
                             "%.3f" % float(figures[stem + "_insertion_max_ns"]),
                             "%.3f" % float(figures[stem + "_skew_ns"])])
                if int(figures.get("clock_%s_unreached_pins" % clock, "0")):
                    raise Missing("%s: clock %s leaves register clock pins without an arrival" % (path, clock))
    port_rows = []
    for mode in modes:
        for corner in corners:
            path = os.path.join(build, top, "reports", "flat_%s_%s.txt" % (mode, corner))
            figures = dict(line.split() for line in read(path).splitlines() if line.strip())
            for key in sorted(figures):
                if key.startswith("clock_") and key.endswith("_port_registers"):
                    stem = key[:-len("_registers")]
                    clock = key[len("clock_"):-len("_port_registers")]
                    period = float(figures["clock_%s_period_ns" % clock])
                    port_rows.append([mode, corner, clock, figures[key], "%.3f" % float(figures[stem + "_mean_ns"]),
                                      "%.3f" % float(figures[stem + "_spread_ns"]), "%.3f" % max(0.03 * period, 0.5)])
    if not port_rows:
        raise Missing("no port register figures in the flat reports")
    return {"clock-arrival": table(["Mode", "Corner", "Clock", "Registers", "Pins", "Earliest (ns)", "Latest (ns)",
                                    "Skew (ns)"], rows),
            "clock-ports": table(["Mode", "Corner", "Clock", "Port registers", "Mean (ns)", "Farthest (ns)",
                                  "Limit (ns)"], port_rows)}


# Report files

def fill(path, blocks):
    text = read(path)
    for name, content in blocks.items():
        pattern = re.compile(r"^%s\n.*?^%s$" % (re.escape(BEGIN % name), re.escape(END)), re.S | re.M)
        if not pattern.search(text):
            raise Missing("%s has no place for the table %s" % (path, name))
        text = pattern.sub(lambda match: "%s\n\n%s\n\n%s" % (BEGIN % name, content, END), text)
        print("reports: %s table %s" % (os.path.basename(path), name), flush=True)
    with open(path, "w") as target:
        target.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the sign-off outputs, one folder a level")
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "LABEL"),
                        help="a level, partition first, and the run and commit of its layout")
    parser.add_argument("--em", required=True, help="per-layer summary of the electromigration check")
    parser.add_argument("--scan", nargs=2, action="append", default=[], metavar=("LEVEL", "LOG"))
    parser.add_argument("--bist", help="log of the March test on both routed netlists")
    parser.add_argument("--bist-fault", help="log of the March test with one SRAM faulty")
    parser.add_argument("--runs", default="runs")
    args = parser.parse_args()
    labels = dict(args.level)
    levels = [name for name, label in args.level]
    nets = ["VDD", "VSS"]

    reports = {
        "electromigration.rst": lambda: em_tables(args.em, labels),
        "ir-drop.rst": lambda: ir_tables(args.build, args.signoff, labels, levels[-1], nets),
        "scan-shift.rst": lambda: scan_tables(dict(args.scan), labels),
        "memory-bist.rst": lambda: bist_tables(args.signoff, levels, args.bist, args.bist_fault),
        "clock-arrival.rst": lambda: clock_tables(args.build, levels[-1], ["func", "scan", "mbist"], ["slow", "fast"]),
    }
    failures = 0
    for name, build in reports.items():
        print("reports: %s" % name, flush=True)
        try:
            fill(os.path.join(args.runs, name), build())
        except (Missing, OSError, ValueError, KeyError, IndexError) as error:
            print("FAIL %s: %s" % (name, error))
            failures += 1
    print("%s reports: %d of %d written" % ("PASS" if not failures else "FAIL", len(reports) - failures, len(reports)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
