#!/usr/bin/env python3
"""Wire estimates fitted to a routed level's extraction"""
import argparse
import collections
import pathlib
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
VIA_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0}
CUT_LAYER = {"via1": "Via1", "via2": "Via2", "via3": "Via3", "via4": "Via4", "via5": "TopVia1"}

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="lengths written by flow/wire_fit.tcl")
parser.add_argument("--spef", required=True, help="nominal extraction of the routed layout")
parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
parser.add_argument("--long", type=float, default=100.0, help="um of Steiner length from which resistance is fitted")
args = parser.parse_args()


def fail(message):
    sys.exit("fit_wire_rc: " + message)


def read_spef(path):
    """Total capacitance (pF) and resistance (ohm) of each net"""
    if not pathlib.Path(path).is_file():
        fail("no file %s" % path)
    names = {}
    capacitance = {}
    resistance = collections.Counter()
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                capacitance[net] = float(words[2])
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                words = line.split()
                if section == "map" and len(words) == 2:
                    names[words[0]] = words[1]
                elif section != "map":
                    section = None
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    resistance[net] += float(words[3])
    if not capacitance:
        fail("no net in %s" % path)
    return capacitance, resistance


def read_def(path):
    """Class, routed length by layer and cuts by via layer of each net"""
    if not pathlib.Path(path).is_file():
        fail("no file %s" % path)
    nets = {}
    units = None
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    net = {"class": "signal", "length": collections.Counter(), "cuts": collections.Counter()}
                    nets[text.split()[1].replace("\\", "")] = net
                if net is None:
                    continue
                if "USE CLOCK" in text and net["class"] == "signal":
                    net["class"] = "clock"
                if "NONDEFAULTRULE" in text:
                    net["class"] = "trunk"
                found = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", text)
                if not found or "RECT" in found.group(2):
                    continue
                layer, rest = found.groups()
                last = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                    point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                    if last is not None:
                        net["length"][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                    last = point
                via = re.match(r"(TopVia\d|Via\d|via\d)", rest.split(")")[-1].strip())
                if via:
                    net["cuts"][CUT_LAYER.get(via.group(1), via.group(1))] += 1
    if units is None or not nets:
        fail("no units or nets in %s" % path)
    return nets


# Read the extraction, the routed wires and the estimates' lengths
capacitance, resistance = read_spef(args.spef)
routed = read_def(args.def_file)
steiner, _ = read_spef(pathlib.Path(args.folder) / "steiner.spef")
route_length = {layer: read_spef(pathlib.Path(args.folder) / ("route_%s.spef" % layer))[0] for layer in LAYERS}
print("fit_wire_rc: %d extracted nets, %d routed nets" % (len(capacitance), len(routed)))

# Fit capacitance a micron of each layer against the global routes' lengths, on signal nets
names = [name for name, net in routed.items() if net["class"] == "signal" and name in capacitance
         and name in route_length["Metal2"]]
lengths = numpy.array([[route_length[layer].get(name, 0.0) for layer in LAYERS] for name in names])
extracted = numpy.array([capacitance[name] for name in names])
used = [index for index in range(len(LAYERS)) if lengths[:, index].sum() > 0.003 * lengths.sum()]
farads, *_ = numpy.linalg.lstsq(lengths[:, used], extracted, rcond=None)
predicted = lengths[:, used] @ farads
print("fit_wire_rc: layer capacitance on %d signal nets, total within %.1f%%" %
      (len(names), 100.0 * abs(predicted.sum() / extracted.sum() - 1.0)))

# Fit resistance a micron of each layer against the routed lengths, with the kit's via resistances
routed_lengths = numpy.array([[routed[name]["length"][layer] for layer in LAYERS] for name in names])
via_ohms = numpy.array([sum(VIA_OHMS[via] * routed[name]["cuts"][via] for via in VIAS) for name in names])
ohms, *_ = numpy.linalg.lstsq(routed_lengths[:, used], numpy.array([resistance[name] for name in names]) - via_ohms,
                              rcond=None)
print("fit_wire_rc: vias carry %.0f%% of the signal nets' resistance" %
      (100.0 * via_ohms.sum() / sum(resistance[name] for name in names)))

# Fit signal and clock nets against their Steiner length, resistance on the long ones
classes = {}
for kind in ("signal", "clock"):
    members = [name for name, net in routed.items() if net["class"] == kind and name in capacitance
               and steiner.get(name, 0.0) > 0.0]
    if not members:
        fail("no %s net with a Steiner length" % kind)
    length = sum(steiner[name] for name in members)
    long_nets = [name for name in members if steiner[name] > args.long]
    classes[kind] = (sum(resistance[name] for name in long_nets) / sum(steiner[name] for name in long_nets),
                     1e3 * sum(capacitance[name] for name in members) / length)
    print("fit_wire_rc: %d %s nets, %.0f um of Steiner length" % (len(members), kind, length))

# Print the settings
print("set layer_rc {")
for index, each_farads, each_ohms in zip(used, farads, ohms):
    print("  %s {%.2f %.3f}" % (LAYERS[index], each_ohms, 1e3 * each_farads))
print("}")
print("set wire_rc {")
for kind, (each_ohms, each_farads) in classes.items():
    print("  %-6s {%.2f %.3f}" % (kind, each_ohms, each_farads))
print("}")
