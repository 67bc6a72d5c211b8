#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import fnmatch
import math
import os
import pathlib
import re
import sys

from check_slack import read_pending
from layout_targets import UTILIZATION

SCAN_TWINS = {
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
}
DEF_ORIENTATION = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Tolerances
UTILIZATION_FLOORPLAN = 1.0     # points either way, netlist with scan flip-flops
UTILIZATION_PLACED = 10.0       # points over, after placement repair
CHANNEL_WIDTH = (40.0, 0.5)     # um, and its tolerance
LOGIC_STRIP = (120.0, 10.0)
PIN_EDGE_LOGIC = 50.0           # least rows in front of an SRAM's pin edge
BUFFER_DISTANCE = 50.0
ABOVE_PARTITION = 1.0
TOP2_WIDE = 5.0
TOP2_SPACE = 5.0
TOP2_RUN = 50.0


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail), flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


# Settings

def tcl_words(text):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            words.append(text[position + 1:end])
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[position:end])
            position = end
    return words


def read_settings(path):
    text = "\n".join(line for line in open(path).read().splitlines() if not line.lstrip().startswith("#"))
    settings = {}
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        rest = text[match.end():]
        value = tcl_words(rest.split("\n", 1)[0] if not rest.startswith("{") else rest)[0]
        settings[match.group(1)] = value
    return settings


def pairs(text):
    words = tcl_words(text)
    return dict(zip(words[0::2], words[1::2]))


# LEF and DEF

def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            shapes = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(2), re.S):
                rects = re.findall(r"LAYER (\S+) ;\s*RECT ([\d.\s-]+) ;", pin.group(2))
                shapes[pin.group(1)] = [(layer, tuple(float(v) for v in rect.split())) for layer, rect in rects]
            pins[macro.group(1)] = shapes
    return sizes, pins


def section(text, name):
    start = text.find("\n" + name + " ")
    return text[start:text.index("END " + name, start)] if start >= 0 else ""


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    scale = 1.0 / design["units"]
    die = [float(v) * scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    components = {}
    for block in section(text, "COMPONENTS").split("\n    - ")[1:]:
        name, master = block.split()[:2]
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", block)
        if place:
            components[name] = (master, float(place.group(1)) * scale, float(place.group(2)) * scale, place.group(3))
        else:
            components[name] = (master, None, None, None)
    design["components"] = components

    pins = {}
    for block in section(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", block)
        use = re.search(r"\+ USE (\S+)", block)
        if layer and place:
            pins[name] = (layer.group(1), float(place.group(1)) * scale, float(place.group(2)) * scale,
                          use.group(1) if use else "SIGNAL")
    design["pins"] = pins

    blockages = []
    for match in re.finditer(r"- PLACEMENT RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section(text, "BLOCKAGES")):
        blockages.append(tuple(float(v) * scale for v in match.groups()))
    design["blockages"] = blockages

    nets = {}
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block)
    design["nets"] = nets

    special = []
    for block in section(text, "SPECIALNETS").split("\n    - ")[1:]:
        name = block.split()[0]
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", block):
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            special.append((name, layer, float(width) * scale,
                            float(x1) * scale, float(y1) * scale, float(x2) * scale, float(y2) * scale))
    design["special"] = special
    return design


# Geometry

def box_of(component, sizes):
    master, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack=0.01):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack and
            outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def core_box(design, settings):
    margin_x, margin_y = (float(v) for v in tcl_words(settings["core_margin"]))
    die = design["die"]
    return (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)


def pin_edge(design, x, y):
    die = design["die"]
    distances = {"west": abs(x - die[0]), "east": abs(x - die[2]), "south": abs(y - die[1]), "north": abs(y - die[3])}
    return min(distances, key=distances.get)


def group_ports(entry, ports):
    found = [p for p in ports if p == entry or p.startswith(entry + "[") or (entry.endswith("_") and p.startswith(entry))]
    return sorted(found, key=lambda p: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", p)])


def find_macro(components, path):
    for name, component in components.items():
        if (name == path or name.startswith(path + ".")) and not component[0].startswith("sg13g2_"):
            return name
    return None


# Checks

def check_utilization(checks, level, design, floorplan, sizes, partitions, core, pending, pending_path):
    # A miss is listed in the pending list under the check's own key, and a listed row that the
    # layout meets is stale
    key = "check-floorplan-utilization-" + level
    listed = key in pending
    if level not in UTILIZATION:
        checks.report("utilization", False, "no target for level %s" % level)
        return
    target = UTILIZATION[level]
    misses = 0
    for label, layout, tolerance in (("floorplan", floorplan, UTILIZATION_FLOORPLAN), ("placed", design, None)):
        if layout is None:
            continue
        own = 0.0
        partition_area = 0.0
        for name, component in layout["components"].items():
            master = component[0]
            if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
                continue
            width, height = sizes[master]
            if master in partitions:
                partition_area += width * height
            else:
                own += width * height
        area = (core[2] - core[0]) * (core[3] - core[1]) - partition_area
        utilization = 100.0 * own / area
        if tolerance is None:
            good = target - UTILIZATION_FLOORPLAN <= utilization <= target + UTILIZATION_PLACED
            rule = "%.0f%% to %.0f%%" % (target - UTILIZATION_FLOORPLAN, target + UTILIZATION_PLACED)
        else:
            good = abs(utilization - target) <= tolerance
            rule = "%.0f%% +- %.0f" % (target, tolerance)
        detail = "%.1f%% of %.0f um2 (%s)" % (utilization, area, rule)
        if not good:
            misses += 1
            detail += (", %s (listed miss)" % key if listed else
                       ", and %s is not listed in %s" % (key, pending_path or "a pending list"))
        checks.report("utilization " + label, good or listed, detail)
    if listed and misses == 0:
        checks.report("utilization", False, "met, but listed as %s in %s" % (key, pending_path))


def check_sram_column(checks, design, settings, sizes, core):
    components = design["components"]
    column = tcl_words(settings["sram_column"])
    stack = []
    for name, orientation, space in zip(column[0::3], column[1::3], column[2::3]):
        macro = find_macro(components, name)
        if macro is None:
            checks.report("macro " + name, False, "not in the layout")
            continue
        placed = DEF_ORIENTATION[components[macro][3]]
        checks.report("macro %s orientation" % name, placed == orientation,
                      "%s in the layout, %s in the settings" % (placed, orientation))
        stack.append((name, macro, box_of(components[macro], sizes)))

    # Column on the south-west corner, stacked from the south edge up
    if stack:
        first = stack[0][2]
        checks.report("macro column corner", abs(first[0] - core[0]) < 0.5 and abs(first[1] - core[1]) < 0.5,
                      "%s at %.2f %.2f, core corner %.2f %.2f" % (stack[0][0], first[0], first[1], core[0], core[1]))
        ordered = all(stack[k][2][3] <= stack[k + 1][2][1] for k in range(len(stack) - 1))
        checks.report("macro column order", ordered, " below ".join(name for name, _, _ in stack))
    if len(stack) >= 2:
        strip = stack[1][2][1] - stack[0][2][3]
        checks.report("macro logic strip", abs(strip - LOGIC_STRIP[0]) <= LOGIC_STRIP[1],
                      "%.2f um between %s and %s" % (strip, stack[0][0], stack[1][0]))
    check_pin_edges(checks, design, sizes, core, [macro for _, macro, _ in stack], set())


def check_pin_edges(checks, design, sizes, core, macros, partitions):
    # An SRAM's signal pins lie on its south edge in R0; every pin edge must face rows of logic
    components = design["components"]
    boxes = [box_of(component, sizes) for component in components.values()
             if component[0].startswith("RM_") or component[0] in partitions]
    for macro in macros:
        box = box_of(components[macro], sizes)
        facing = "north" if DEF_ORIENTATION[components[macro][3]] in ("MX", "R180") else "south"
        if facing == "north":
            front = (box[0], box[3], box[2], min(core[3], box[3] + PIN_EDGE_LOGIC))
        else:
            front = (box[0], max(core[1], box[1] - PIN_EDGE_LOGIC), box[2], box[1])
        clear = front[3] - front[1] >= PIN_EDGE_LOGIC - 0.01 and not any(
            overlaps(front, other) for other in boxes if other != box)
        checks.report("macro %s pins" % macro, clear, "face %s into %.0f um of logic" % (facing, PIN_EDGE_LOGIC)
                      if clear else "face %s into a macro or the core edge" % facing)


def check_keep_outs(checks, design, settings, sizes, core):
    halo = float(settings["sram_halo"])
    for name, component in design["components"].items():
        if not component[0].startswith("RM_"):
            continue
        box = box_of(component, sizes)
        wanted = (max(core[0], box[0] - halo), max(core[1], box[1] - halo),
                  min(core[2], box[2] + halo), min(core[3], box[3] + halo))
        covered = any(contains(blockage, wanted) for blockage in design["blockages"])
        checks.report("keep-out " + name, covered, "%.1f um around the SRAM" % halo)


def check_partition_row(checks, design, settings, sizes, partitions, core):
    components = design["components"]
    row = tcl_words(settings["partition_row"])
    boxes = []
    for name in row:
        if name not in components:
            checks.report("macro " + name, False, "not in the layout")
            return
        orientation = DEF_ORIENTATION[components[name][3]]
        checks.report("macro %s orientation" % name, orientation == "R0", orientation)
        boxes.append(box_of(components[name], sizes))
    strip = core[3] - boxes[0][3]
    checks.report("north strip", 15.0 <= strip <= 25.0 and all(abs(b[3] - boxes[0][3]) < 0.01 for b in boxes),
                  "%.2f um above the partitions" % strip)

    # Channels: 40 um, closed to cells
    cells = [(name, box_of(c, sizes)) for name, c in components.items() if c[0] not in partitions]
    for k in range(len(boxes) - 1):
        channel = (boxes[k][2], max(boxes[k][1], boxes[k + 1][1]), boxes[k + 1][0], min(boxes[k][3], boxes[k + 1][3]))
        width = channel[2] - channel[0]
        inside = [name for name, box in cells if overlaps(channel, box)]
        checks.report("channel %s-%s width" % (row[k], row[k + 1]),
                      abs(width - CHANNEL_WIDTH[0]) <= CHANNEL_WIDTH[1] and width <= 40.0 + 1e-6, "%.2f um" % width)
        checks.report("channel %s-%s cells" % (row[k], row[k + 1]), not inside,
                      "%d cells in it%s" % (len(inside), (", first " + inside[0]) if inside else ""))

    # The strip above the partitions holds port buffers alone
    port_nets = {net for net, connections in design["nets"].items() if any(i == "PIN" for i, _ in connections)}
    buffers = {i for net in port_nets for i, _ in design["nets"][net] if i != "PIN"}
    strip_box = (core[0], boxes[0][3], boxes[-1][2], core[3])
    others = [name for name, box in cells if overlaps(strip_box, box) and name not in buffers]
    checks.report("north strip cells", not others, "%d cells other than port buffers%s" %
                  (len(others), (", first " + others[0]) if others else ""))

    # Switch SRAMs on the south edge, pins facing north
    for name in tcl_words(settings["switch_srams"]):
        macro = find_macro(components, name)
        if macro is None:
            checks.report("macro " + name, False, "not in the layout")
            continue
        box = box_of(components[macro], sizes)
        orientation = DEF_ORIENTATION[components[macro][3]]
        checks.report("macro %s" % name, orientation == "MX" and abs(box[1] - core[1]) < 0.5,
                      "%s at y %.2f, south edge %.2f" % (orientation, box[1], core[1]))


def check_pins(checks, design, settings, partition_pins):
    pins = {name: pin for name, pin in design["pins"].items() if pin[3] == "SIGNAL"}
    groups = pairs(settings["pin_groups"])
    listed = set()
    for edge, entries in groups.items():
        order = []
        for entry in tcl_words(entries):
            ports = group_ports(entry, pins)
            listed.update(ports)
            wrong = [p for p in ports if pin_edge(design, pins[p][1], pins[p][2]) != edge]
            checks.report("pins %s on %s" % (entry, edge), ports and not wrong,
                          "%d ports%s" % (len(ports), (", %d elsewhere, first %s" % (len(wrong), wrong[0])) if wrong else ""))
            order.append((entry, ports))

        # Groups follow each other west to east, or north to south, and a bus rises along the edge
        def position(port):
            layer, x, y, use = pins[port]
            return x if edge in ("north", "south") else -y
        spans = [(entry, min(position(p) for p in ports), max(position(p) for p in ports)) for entry, ports in order if ports]
        in_order = all(spans[k][2] < spans[k + 1][1] for k in range(len(spans) - 1))
        checks.report("pins %s order" % edge, in_order, " ".join(entry for entry, _, _ in spans))
        for entry, ports in order:
            if partition_pins is not None and entry.startswith("deg"):
                continue
            buses = {}
            for port in ports:
                match = re.match(r"(.*)\[(\d+)\]$", port)
                if match:
                    buses.setdefault(match.group(1), []).append((int(match.group(2)), position(port)))
            for bus, bits in buses.items():
                bits.sort()
                rising = all(bits[k][1] < bits[k + 1][1] for k in range(len(bits) - 1))
                if not rising:
                    checks.report("pins %s bit order" % bus, False, "bits out of order along the %s edge" % edge)
    missing = sorted(set(pins) - listed)
    checks.report("pins all placed by group", not missing, "%d ports outside every group%s" %
                  (len(missing), (", first " + missing[0]) if missing else ""))


def check_north_pins(checks, design, sizes, partition_pins):
    # Each degree pin stands above its partition pin, and every north pin that carries a signal
    # meets its port buffer within reach
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                pin_net[pin] = net
    far = []
    unbuffered = []
    misaligned = []
    degrees = 0
    count = 0
    for port, (layer, x, y, use) in design["pins"].items():
        if use != "SIGNAL" or pin_edge(design, x, y) != "north":
            continue
        loads = [i for i, p in nets.get(pin_net.get(port, ""), []) if i != "PIN"]
        if not loads:
            continue
        count += 1
        match = re.match(r"deg(\d)_(.*)$", port)
        if match:
            degrees += 1
            partition = "u_degree" + match.group(1)
            inner = match.group(2)
            if partition in components and inner in partition_pins:
                master, px, py, orientation = components[partition]
                rects = [r for l, r in partition_pins[inner]]
                centre = px + (rects[0][0] + rects[0][2]) / 2.0
                if abs(centre - x) > ABOVE_PARTITION:
                    misaligned.append(port)
            else:
                misaligned.append(port)
        buffers = [i for i in loads if components.get(i, ("",))[0].startswith("sg13g2_buf")]
        if not buffers:
            unbuffered.append(port)
            continue
        master, bx, by, orientation = components[buffers[0]]
        width, height = sizes[master]
        distance = math.hypot(bx + width / 2.0 - x, by + height / 2.0 - y)
        if distance > BUFFER_DISTANCE:
            far.append("%s %.0f um" % (port, distance))
    checks.report("degree pins above partition pins", degrees > 0 and not misaligned,
                  "%d of %d off by more than %.0f um%s" % (len(misaligned), degrees, ABOVE_PARTITION,
                                                           (", first " + misaligned[0]) if misaligned else ""))
    checks.report("north pin buffers", count > 0 and not unbuffered and not far,
                  "%d pins, %d without a buffer, %d farther than %.0f um%s" %
                  (count, len(unbuffered), len(far), BUFFER_DISTANCE,
                   (", first " + (unbuffered + far)[0]) if unbuffered or far else ""))


def check_layers(checks, design, settings, level_is_top, abstract_pins):
    top_signal = settings["routing_layers"].split("-")[1]
    expected = "TopMetal1" if level_is_top else "Metal5"
    checks.report("routing layers", top_signal == expected, "signals up to %s, %s wanted" % (top_signal, expected))
    limit = LAYER_ORDER.index(expected)
    high = [name for name, pin in design["pins"].items() if pin[3] == "SIGNAL" and LAYER_ORDER.index(pin[0]) > limit]
    checks.report("signal pin layers", not high, "%d signal pins above %s" % (len(high), expected))
    supply = settings["supply_pin_layer"]
    wanted_supply = "TopMetal2" if level_is_top else "TopMetal1"
    checks.report("supply pin layer", supply == wanted_supply, "%s, %s wanted" % (supply, wanted_supply))
    top2 = sorted({name for name, layer, *_ in design["special"] if layer == "TopMetal2"})
    good = set(top2) <= {"VDD", "VSS"} and (bool(top2) == level_is_top)
    checks.report("TopMetal2 use", good, "nets on TopMetal2: %s" % (" ".join(top2) or "none"))
    if abstract_pins is not None:
        bad = [pin for pin, shapes in abstract_pins.items() if pin not in ("VDD", "VSS") and
               any(LAYER_ORDER.index(layer) > LAYER_ORDER.index("Metal5") for layer, _ in shapes)]
        supply_layers = {layer for pin in ("VDD", "VSS") for layer, _ in abstract_pins.get(pin, [])}
        checks.report("abstract pins", not bad and supply_layers == {"TopMetal1"},
                      "%d signal pins above Metal5, supply pins on %s" % (len(bad), " ".join(sorted(supply_layers))))


def check_top2_spacing(checks, design):
    # Wide TopMetal2 lines that run side by side for long keep their distance
    straps = []
    for name, layer, width, x1, y1, x2, y2 in design["special"]:
        if layer != "TopMetal2" or width <= TOP2_WIDE:
            continue
        if x1 == x2:
            straps.append(("v", x1 - width / 2, x1 + width / 2, min(y1, y2), max(y1, y2)))
        else:
            straps.append(("h", y1 - width / 2, y1 + width / 2, min(x1, x2), max(x1, x2)))
    worst = None
    for k, a in enumerate(straps):
        for b in straps[k + 1:]:
            if a[0] != b[0]:
                continue
            run = min(a[4], b[4]) - max(a[3], b[3])
            gap = max(a[1], b[1]) - min(a[2], b[2])
            if run > TOP2_RUN and gap < TOP2_SPACE and (worst is None or gap < worst):
                worst = gap
    checks.report("TopMetal2 spacing", worst is None,
                  "%d wide straps, %s" % (len(straps), "none closer than %.0f um over %.0f um" % (TOP2_SPACE, TOP2_RUN)
                                          if worst is None else "two only %.2f um apart" % worst))


def check_scan(checks, design, settings):
    excluded = tcl_words(settings.get("scan_exclude", ""))
    plain = [name for name, component in design["components"].items() if component[0] in SCAN_TWINS and
             not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)]
    scan = sum(1 for component in design["components"].values() if component[0] in SCAN_TWINS.values())
    checks.report("scan flip-flops", scan > 0 and not plain,
                  "%d scan flip-flops, %d plain ones outside %s%s" %
                  (scan, len(plain), " ".join(excluded) or "any exclusion", (", first " + plain[0]) if plain else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--floorplan-def")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--partition-lef", action="append", default=[])
    parser.add_argument("--abstract")
    parser.add_argument("--pending", type=pathlib.Path, help="the pending list of known misses")
    arguments = parser.parse_args()

    checks = Checks()
    print("check_floorplan: %s from %s" % (arguments.level, arguments.layout), flush=True)
    settings = read_settings(arguments.settings)
    sizes, _ = read_lef_sizes(arguments.lef + arguments.partition_lef)
    partition_sizes, partition_pin_shapes = read_lef_sizes(arguments.partition_lef)
    partitions = set(partition_sizes)
    design = read_def(arguments.layout)
    floorplan = read_def(arguments.floorplan_def) if arguments.floorplan_def else None
    core = core_box(design, settings)
    level_is_top = "partition_row" in settings

    pending = {}
    if arguments.pending is not None:
        if not arguments.pending.exists():
            checks.report("pending list", False, "%s not found" % arguments.pending)
        pending = read_pending(arguments.pending)
    check_utilization(checks, arguments.level, design, floorplan, sizes, partitions, core, pending, arguments.pending)
    if level_is_top:
        check_partition_row(checks, design, settings, sizes, partitions, core)
        check_pin_edges(checks, design, sizes, core,
                        [find_macro(design["components"], name) for name in tcl_words(settings["switch_srams"])],
                        partitions)
        check_north_pins(checks, design, sizes, next(iter(partition_pin_shapes.values()), {}))
    else:
        check_sram_column(checks, design, settings, sizes, core)
    check_keep_outs(checks, design, settings, sizes, core)
    check_pins(checks, design, settings, partition_pin_shapes if level_is_top else None)
    abstract_pins = None
    if arguments.abstract:
        if not os.path.exists(arguments.abstract):
            raise SystemExit("FAIL abstract: %s is missing" % arguments.abstract)
        abstract_pins = next(iter(read_lef_sizes([arguments.abstract])[1].values()))
    check_layers(checks, design, settings, level_is_top, abstract_pins)
    check_top2_spacing(checks, design)
    check_scan(checks, design, settings)

    print("%d passed, %d failed" % (checks.passed, checks.failed), flush=True)
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
