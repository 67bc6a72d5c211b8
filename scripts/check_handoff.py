#!/usr/bin/env python3
# Hand-off folder check

import argparse
import os
import re
import sys

# Capacitance of each corner's SPEF against the extraction, as sign-off timing spreads it
CAPACITANCE_SPREAD = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
SUPPLY_PINS = {"VDD", "VSS"}


def gds_top_names(path):
    # Walk the records and collect the structure names
    names = []
    with open(path, "rb") as source:
        header = source.read(4)
        if len(header) < 4 or header[2:4] != b"\x00\x02":
            raise ValueError("not a GDS stream")
        source.seek(0)
        while True:
            record = source.read(4)
            if len(record) < 4:
                break
            length = int.from_bytes(record[0:2], "big")
            kind = record[2]
            if length < 4:
                break
            body = source.read(length - 4)
            if kind == 0x06:
                names.append(body.rstrip(b"\x00").decode())
    return names


def lef_pins(path, level):
    text = open(path).read()
    match = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(level), re.escape(level)), text, re.S | re.M)
    if not match:
        raise ValueError("no MACRO %s" % level)
    body = match.group(1)
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
        raise ValueError("MACRO %s is not CLASS BLOCK" % level)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError("MACRO %s has no SIZE" % level)
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M))
    return pins - SUPPLY_PINS, (float(size.group(1)), float(size.group(2)))


def liberty_pins(path, level, corner):
    text = open(path).read()
    if not re.search(r"^library\s*\(\s*%s_%s\s*\)" % (re.escape(level), corner), text, re.M):
        raise ValueError("no library %s_%s" % (level, corner))
    if not re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(level), text, re.M):
        raise ValueError("no cell %s" % level)
    pins = set(re.findall(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M))
    arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
    return pins, arcs


def netlist_ports(path, level):
    text = open(path).read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(level), text, re.S | re.M)
    if not match:
        raise ValueError("no module %s" % level)
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(2), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update("%s[%d]" % (name, bit) for bit in range(low, high + 1))
            else:
                ports.add(name)
    return ports - SUPPLY_PINS


def spef_header(path, level):
    design = None
    capacitance = None
    nets = 0
    with open(path) as source:
        for line in source:
            if line.startswith("*DESIGN ") or line.startswith("*DESIGN\t"):
                design = line.split('"')[1] if '"' in line else line.split()[1]
            elif line.startswith("*C_UNIT"):
                words = line.split()
                capacitance = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*D_NET"):
                nets += 1
    if design != level:
        raise ValueError("design %s, not %s" % (design, level))
    if capacitance is None:
        raise ValueError("no *C_UNIT line")
    return capacitance, nets


def sdc_clocks(path):
    text = open(path).read()
    clocks = {}
    for line in text.splitlines():
        if line.startswith("create_clock") or line.startswith("create_generated_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+([\d.]+)", line)
            clocks[name.group(1) if name else "?"] = float(period.group(1)) if period else None
    if not clocks:
        raise ValueError("no clock")
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()
    level = args.level
    failures = []

    def file_of(name):
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append("%s: missing or empty" % name)
            return None
        return path

    def check(name, action):
        path = file_of(name)
        if path is None:
            return None
        try:
            return action(path)
        except (OSError, ValueError, KeyError, IndexError, UnicodeDecodeError) as error:
            failures.append("%s: %s" % (name, error))
            return None

    # Layout, abstract and netlist
    names = check("%s.gds" % level, gds_top_names)
    if names is not None:
        if level not in names:
            failures.append("%s.gds: no structure %s" % (level, level))
        print("check_handoff: %s.gds, %d structures" % (level, len(names)), flush=True)
    abstract = check("%s.lef" % level, lambda path: lef_pins(path, level))
    ports = check("%s.v" % level, lambda path: netlist_ports(path, level))
    if abstract is not None:
        print("check_handoff: %s.lef, %d signal pins, %.2f by %.2f um" % ((level, len(abstract[0])) + abstract[1]))
    if ports is not None:
        print("check_handoff: %s.v, %d signal ports" % (level, len(ports)))
    if abstract is not None and ports is not None and abstract[0] != ports:
        failures.append("%s.lef and %s.v differ in %d pins, such as %s" %
                        (level, level, len(abstract[0] ^ ports), " ".join(sorted(abstract[0] ^ ports)[:5])))

    # Liberty and SPEF of each corner
    extracted = {}
    for corner in args.corners:
        liberty = check("%s_%s.lib" % (level, corner), lambda path: liberty_pins(path, level, corner))
        if liberty is not None:
            pins, arcs = liberty
            print("check_handoff: %s_%s.lib, %d pins, %d timing groups" % (level, corner, len(pins), arcs))
            if ports is not None and pins != ports:
                failures.append("%s_%s.lib and %s.v differ in %d pins, such as %s" %
                                (level, corner, level, len(pins ^ ports), " ".join(sorted(pins ^ ports)[:5])))
            if arcs == 0:
                failures.append("%s_%s.lib: no timing group" % (level, corner))
        name = "%s_%s.spef" % (level, corner)
        spef = check(name, lambda path: spef_header(path, level))
        if spef is not None:
            capacitance, nets = spef
            print("check_handoff: %s, %d nets, capacitance unit %.3f pF" % (name, nets, capacitance))
            if corner not in CAPACITANCE_SPREAD:
                failures.append("%s: no capacitance spread for the corner %s" % (name, corner))
            elif abs(capacitance - CAPACITANCE_SPREAD[corner]) > 1e-6:
                failures.append("%s: capacitance unit %.3f pF, the %s corner needs %.3f" %
                                (name, capacitance, corner, CAPACITANCE_SPREAD[corner]))
            extracted[corner] = nets
    if len(set(extracted.values())) > 1:
        failures.append("the corners' SPEF hold different net counts: %s" % extracted)

    # Constraints of each mode
    for mode in args.modes:
        clocks = check("%s_%s.sdc" % (level, mode), sdc_clocks)
        if clocks is not None:
            print("check_handoff: %s_%s.sdc, clocks %s" % (level, mode, " ".join(sorted(clocks))))
            expected = 50.0 if mode == "scan" else 6.25
            if clocks.get("clk") != expected:
                failures.append("%s_%s.sdc: clk period %s ns, not %s" % (level, mode, clocks.get("clk"), expected))

    for failure in failures:
        print("FAIL %s" % failure)
    print("%s handoff %s: %d failures" % ("PASS" if not failures else "FAIL", level, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
