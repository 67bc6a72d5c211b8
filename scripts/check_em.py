#!/usr/bin/env python3
# Supply electromigration check

import argparse
import collections
import csv
import json
import math
import os
import re
import sys

# The limit is 70% of half the LEF DC limit, and the current files hold the peak workload,
# which the check takes at 1.25 times. The LEF values are in mA, per um of width on a routing
# layer and taken per cut on a cut layer, as the kit's process specification lists them. LEF
# defines a cut layer's value per um2, which would allow a Via1 cut 0.014 mA, so the worst via
# under that reading is printed beside the verdict, which it does not change.
LIMIT_SHARE = 0.7 * 0.5
PEAK_FACTOR = 1.25
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ON_SHAPE = 0.006         # um, how far a node may lie outside its shape
VIA_REACH = 5.0          # um, how far a via segment's nodes may lie from its cuts
BUCKET = 20.0            # um, side of the search grid
WORST_SHOWN = 10


class Failure(Exception):
    pass


# Technology and macros

def read_technology(path):
    text = strip_comments(open(path).read())
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        density = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
        if kind and kind.group(1) in ("ROUTING", "CUT"):
            layers.append((name, kind.group(1), float(density.group(1)) if density else None))

    # Cut layers sit between the routing layers that they join
    cuts = {}
    for k in range(1, len(layers) - 1):
        below, cut, above = layers[k - 1], layers[k], layers[k + 1]
        if cut[1] == "CUT" and below[1] == "ROUTING" and above[1] == "ROUTING":
            cuts[(below[0], above[0])] = cut[0]
            cuts[(above[0], below[0])] = cut[0]
    limits = {name: density for name, kind, density in layers}
    kinds = {name: kind for name, kind, density in layers}

    vias = {}
    for match in re.finditer(r"^\s*VIA\s+(\S+)(?:\s+DEFAULT)?\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)+)", body):
            for rect in re.findall(r"RECT\s+([^;]*);", rects):
                shapes.append((layer, tuple(float(v) for v in rect.split())))
        vias[name] = lef_via(shapes, kinds)
    return limits, kinds, cuts, vias


def lef_via(shapes, kinds):
    cut_layer = None
    cuts = 0
    landing = {}
    cut_box = None
    cut_area = None
    for layer, rect in shapes:
        if kinds.get(layer) == "CUT":
            cut_layer = layer
            cuts += 1
            cut_box = rect if cut_box is None else union(cut_box, rect)
            cut_area = (rect[2] - rect[0]) * (rect[3] - rect[1])
        else:
            landing[layer] = rect if layer not in landing else union(landing[layer], rect)
    return {"cut": cut_layer, "cuts": cuts, "cut_box": cut_box, "landing": landing, "cut_area": cut_area}


def read_macros(paths):
    macros = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            origin = re.search(r"\bORIGIN\s+([\d.-]+)\s+([\d.-]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                shapes = []
                for port in re.findall(r"PORT(.*?)END", pin.group(2), re.S):
                    layer = None
                    for statement in port.split(";"):
                        words = statement.split()
                        if not words:
                            continue
                        if words[0] == "LAYER":
                            layer = words[1]
                        elif words[0] == "RECT":
                            shapes.append((layer, tuple(float(v) for v in words[-4:])))
                        elif words[0] in ("POLYGON", "VIA"):
                            raise Failure("%s: pin %s of %s has a %s, which the check does not read" %
                                          (path, pin.group(1), name, words[0]))
                pins[pin.group(1)] = shapes
            offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "origin": offset, "pins": pins}
    return macros


def strip_comments(text):
    return re.sub(r"#[^\n]*", "", text)


# Geometry

def union(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3]))


def place_rect(rect, orientation, width, height, x, y):
    x1, y1, x2, y2 = rect
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orientation == "N":
            point = (px, py)
        elif orientation == "S":
            point = (width - px, height - py)
        elif orientation == "FN":
            point = (width - px, py)
        elif orientation == "FS":
            point = (px, height - py)
        elif orientation == "W":
            point = (height - py, px)
        elif orientation == "E":
            point = (py, width - px)
        elif orientation == "FW":
            point = (py, px)
        elif orientation == "FE":
            point = (height - py, width - px)
        else:
            raise Failure("unknown orientation %s" % orientation)
        corners.append(point)
    (ax, ay), (bx, by) = corners
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


class Grid:
    def __init__(self):
        self.cells = collections.defaultdict(list)

    def add(self, rect, item):
        for i in range(int(math.floor(rect[0] / BUCKET)), int(math.floor(rect[2] / BUCKET)) + 1):
            for j in range(int(math.floor(rect[1] / BUCKET)), int(math.floor(rect[3] / BUCKET)) + 1):
                self.cells[(i, j)].append(item)

    def near(self, x, y):
        return self.cells.get((int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))), ())

    def around(self, x, y, reach):
        found = []
        for i in range(int(math.floor((x - reach) / BUCKET)), int(math.floor((x + reach) / BUCKET)) + 1):
            for j in range(int(math.floor((y - reach) / BUCKET)), int(math.floor((y + reach) / BUCKET)) + 1):
                found.extend(self.cells.get((i, j), ()))
        return found


def inside(rect, x, y, margin):
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


def distance_to_box(rect, x, y):
    dx = max(rect[0] - x, 0.0, x - rect[2])
    dy = max(rect[1] - y, 0.0, y - rect[3])
    return math.hypot(dx, dy)


# DEF

def def_sections(path):
    sections = {}
    name = None
    lines = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if name is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    sections["UNITS"] = float(words[3])
                elif words[0] in ("COMPONENTS", "VIAS", "SPECIALNETS"):
                    name = words[0]
                    lines = []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                sections[name] = " ".join(lines)
                name = None
            else:
                lines.append(line.strip())
    for name in ("UNITS", "COMPONENTS", "SPECIALNETS"):
        if name not in sections:
            raise Failure("%s: no %s section" % (path, name))
    return sections


def statements(text):
    return [statement.split() for statement in text.split(";") if statement.strip()]


def read_def_vias(text, scale, kinds, lef_vias):
    vias = dict(lef_vias)
    for words in statements(text):
        if words[0] != "-":
            raise Failure("unparsed via definition: %s" % " ".join(words[:8]))
        name = words[1]
        fields = {}
        shapes = []
        k = 2
        while k < len(words):
            if words[k] != "+":
                raise Failure("unparsed via definition %s at '%s'" % (name, words[k]))
            key = words[k + 1]
            if key == "RECT":
                rect = [float(v) * scale for v in words[k + 3:k + 11] if v not in "()"]
                shapes.append((words[k + 2], tuple(rect)))
                k += 9
            elif key in ("VIARULE", "PATTERN"):
                fields[key] = words[k + 2]
                k += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                fields[key] = (float(words[k + 2]), float(words[k + 3]))
                k += 4
            elif key == "LAYERS":
                fields[key] = words[k + 2:k + 5]
                k += 5
            elif key in ("ENCLOSURE", "OFFSET"):
                fields[key] = tuple(float(v) for v in words[k + 2:k + 6])
                k += 6
            else:
                raise Failure("unparsed via definition %s at '+ %s'" % (name, key))
        if "PATTERN" in fields:
            raise Failure("via %s has a cut pattern, which the check does not read" % name)
        if "VIARULE" in fields:
            vias[name] = generated_via(fields, scale)
        else:
            vias[name] = lef_via(shapes, kinds)
    return vias


def generated_via(fields, scale):
    bottom, cut, top = fields["LAYERS"]
    rows, columns = (int(v) for v in fields["ROWCOL"])
    cut_x, cut_y = (v * scale for v in fields["CUTSIZE"])
    space_x, space_y = (v * scale for v in fields["CUTSPACING"])
    origin_x, origin_y = (v * scale for v in fields.get("ORIGIN", (0, 0)))
    offset = [v * scale for v in fields.get("OFFSET", (0, 0, 0, 0))]
    enclosure = [v * scale for v in fields["ENCLOSURE"]]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2.0
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2.0
    cut_box = (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y)
    landing = {
        bottom: (cut_box[0] - enclosure[0] + offset[0], cut_box[1] - enclosure[1] + offset[1],
                 cut_box[2] + enclosure[0] + offset[0], cut_box[3] + enclosure[1] + offset[1]),
        top: (cut_box[0] - enclosure[2] + offset[2], cut_box[1] - enclosure[3] + offset[3],
              cut_box[2] + enclosure[2] + offset[2], cut_box[3] + enclosure[3] + offset[3]),
    }
    return {"cut": cut, "cuts": rows * columns, "cut_box": cut_box, "landing": landing, "cut_area": cut_x * cut_y}


def read_components(text, scale, macros):
    placed = []
    for words in statements(text):
        if words[0] != "-" or words[2] not in macros:
            continue
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                x, y = float(words[k + 2]) * scale, float(words[k + 3]) * scale
                placed.append((words[1], words[2], x, y, words[k + 5]))
                break
    return placed


def point(words, k, last, scale):
    # ( x y [ext] ) with * for a repeated coordinate
    if words[k] != "(":
        raise Failure("expected a point at '%s'" % words[k])
    end = words.index(")", k)
    values = words[k + 1:end]
    x = last[0] if values[0] == "*" else float(values[0]) * scale
    y = last[1] if values[1] == "*" else float(values[1]) * scale
    return (x, y), end + 1


def read_special_nets(text, scale, vias):
    nets = {}
    for words in statements(text):
        if words[0] != "-":
            raise Failure("unparsed special net: %s" % " ".join(words[:8]))
        name = words[1]
        net = nets.setdefault(name, {"wires": [], "vias": [], "pins": set()})
        k = 2
        while k < len(words) and words[k] == "(":
            net["pins"].add((words[k + 1], words[k + 2]))
            k += 4
        while k < len(words):
            if words[k] != "+":
                raise Failure("unparsed special net %s at '%s'" % (name, words[k]))
            key = words[k + 1]
            if key in ("ROUTED", "FIXED", "COVER"):
                k = read_routing(words, k + 2, net, scale, vias, name)
            elif key == "RECT":
                layer = words[k + 2]
                first, k2 = point(words, k + 3, (0, 0), scale)
                second, k = point(words, k2, first, scale)
                rect = (min(first[0], second[0]), min(first[1], second[1]),
                        max(first[0], second[0]), max(first[1], second[1]))
                net["wires"].append((layer, rect))
            elif key == "VIA":
                via_name, orientation = words[k + 2], words[k + 3]
                if orientation not in ("N", "R0"):
                    raise Failure("special net %s: via %s turned %s" % (name, via_name, orientation))
                k = k + 4
                while k < len(words) and words[k] == "(":
                    at, k = point(words, k, (0, 0), scale)
                    add_via(net, vias, via_name, at, name)
            elif key in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "VOLTAGE"):
                k += 3
            elif key == "PROPERTY":
                k += 4
            else:
                raise Failure("unparsed special net %s at '+ %s'" % (name, key))
    return nets


def read_routing(words, k, net, scale, vias, name):
    # layer width [+ SHAPE s] [+ STYLE n] point { point | via } ... [NEW ...]
    while True:
        layer = words[k]
        width = float(words[k + 1]) * scale
        k += 2
        while k < len(words) and words[k] == "+" and words[k + 1] in ("SHAPE", "STYLE", "MASK"):
            k += 3
        last = None
        while k < len(words):
            word = words[k]
            if word == "(":
                at, k = point(words, k, last or (0, 0), scale)
                if last is not None and width > 0:
                    add_wire(net, layer, width, last, at, name)
                last = at
            elif word in ("NEW", "+"):
                break
            elif word == "DO":
                raise Failure("special net %s: a via array (DO) is not read" % name)
            else:
                add_via(net, vias, word, last, name)
                k += 1
        if k < len(words) and words[k] == "NEW":
            k += 1
            continue
        return k


def add_wire(net, layer, width, start, end, name):
    half = width / 2.0
    if start[1] == end[1]:
        rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
    elif start[0] == end[0]:
        rect = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
    else:
        raise Failure("special net %s: a diagonal wire on %s" % (name, layer))
    net["wires"].append((layer, rect))


def add_via(net, vias, via_name, at, name):
    if via_name not in vias:
        raise Failure("special net %s: unknown via %s" % (name, via_name))
    if at is None:
        raise Failure("special net %s: via %s without a point" % (name, via_name))
    net["vias"].append((via_name, at))


# One level

class Layout:
    def __init__(self, def_path, technology, macros):
        kinds, lef_vias = technology[1], technology[3]
        print("check_em: reading %s" % def_path, flush=True)
        sections = def_sections(def_path)
        scale = 1.0 / sections["UNITS"]
        vias = read_def_vias(sections.get("VIAS", ""), scale, kinds, lef_vias)
        self.nets = read_special_nets(sections["SPECIALNETS"], scale, vias)
        self.components = read_components(sections["COMPONENTS"], scale, macros)
        self.vias = vias
        self.macros = macros

    def index(self, net_name):
        if net_name not in self.nets:
            raise Failure("no special net %s in the DEF" % net_name)
        net = self.nets[net_name]
        wires = collections.defaultdict(Grid)
        pads = collections.defaultdict(Grid)
        cuts = collections.defaultdict(Grid)
        counts = collections.Counter()

        # Stripes, rails and rectangles
        for layer, rect in net["wires"]:
            wires[layer].add(rect, rect)
            counts["wires"] += 1

        # Supply pins of the macros on this net
        names = {pin for instance, pin in net["pins"] if instance == "*"}
        own = {(instance, pin) for instance, pin in net["pins"] if instance not in ("*", "PIN")}
        for instance, master, x, y, orientation in self.components:
            macro = self.macros[master]
            width, height = macro["size"]
            for pin, shapes in macro["pins"].items():
                if pin not in names and (instance, pin) not in own:
                    continue
                for layer, rect in shapes:
                    local = (rect[0] + macro["origin"][0], rect[1] + macro["origin"][1],
                             rect[2] + macro["origin"][0], rect[3] + macro["origin"][1])
                    placed = place_rect(local, orientation, width, height, x, y)
                    wires[layer].add(placed, placed)
                    counts["pin shapes"] += 1

        # Vias, and their landings as a last resort for wire segments
        for position, (via_name, (x, y)) in enumerate(net["vias"]):
            via = self.vias[via_name]
            box = via["cut_box"]
            placed = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
            cuts[via["cut"]].add(placed, (position, placed, via["cuts"], via["cut_area"]))
            for layer, rect in via["landing"].items():
                landing = (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                pads[layer].add(landing, landing)
            counts["vias"] += 1
        return wires, pads, cuts, counts


def wire_width(wires, pads, layer, start, end):
    # Take the narrowest shape that holds both nodes and runs along the segment
    horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])
    length = math.hypot(end[0] - start[0], end[1] - start[1])
    best = None
    for grid in (wires.get(layer), pads.get(layer)):
        if grid is None:
            continue
        along = []
        across = []
        for rect in grid.near(*start):
            if inside(rect, start[0], start[1], ON_SHAPE) and inside(rect, end[0], end[1], ON_SHAPE):
                long_side = rect[2] - rect[0] >= rect[3] - rect[1]
                narrow = min(rect[2] - rect[0], rect[3] - rect[1])
                if length == 0 or long_side == horizontal:
                    along.append(narrow)
                else:
                    across.append(narrow)
        if along:
            best = min(along)
        elif across:
            best = min(across)
        if best is not None:
            return best

        # A segment that turns a corner of a pin runs through two touching shapes, so it is
        # given the narrower of them.
        starts = [rect for rect in grid.near(*start) if inside(rect, start[0], start[1], ON_SHAPE)]
        ends = [rect for rect in grid.near(*end) if inside(rect, end[0], end[1], ON_SHAPE)]
        joined = [min(narrow_side(a), narrow_side(b)) for a in starts for b in ends if touching(a, b)]
        if joined:
            return min(joined)

        # A straight segment can also run over several abutting shapes, where a strap meets a
        # partition's pin through a short piece, so it is given the narrowest width across it.
        covered = abutting_width(grid, start, end, horizontal, length)
        if covered is not None:
            return covered
    return None


def abutting_width(grid, start, end, horizontal, length):
    if start[0] != end[0] and start[1] != end[1]:
        return None
    axis = 0 if horizontal else 1
    low, high = sorted((start[axis], end[axis]))
    level = start[1 - axis]
    middle = ((start[0] + end[0]) / 2.0, (start[1] + end[1]) / 2.0)
    pieces = []
    for rect in set(grid.around(middle[0], middle[1], length / 2.0 + ON_SHAPE)):
        if (rect[1 - axis] - ON_SHAPE <= level <= rect[3 - axis] + ON_SHAPE and
                rect[axis] <= high + ON_SHAPE and rect[2 + axis] >= low - ON_SHAPE):
            pieces.append(rect)
    reach = low
    widths = []
    for rect in sorted(pieces, key=lambda rect: rect[axis]):
        if rect[axis] > reach + ON_SHAPE:
            break
        if rect[2 + axis] > reach:
            reach = rect[2 + axis]
            widths.append(rect[3 - axis] - rect[1 - axis])
    if reach >= high - ON_SHAPE and widths:
        return min(widths)
    return None


def narrow_side(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def touching(a, b):
    return (a[0] <= b[2] + ON_SHAPE and b[0] <= a[2] + ON_SHAPE and
            a[1] <= b[3] + ON_SHAPE and b[1] <= a[3] + ON_SHAPE)


def check_level(level, def_path, run_folder, nets, technology, macros):
    limits, kinds, cut_layers, lef_vias = technology
    layout = Layout(def_path, technology, macros)
    results = collections.defaultdict(list)
    problems = []
    for net_name in nets:
        path = os.path.join(run_folder, "ir", "%s.current.csv" % net_name)
        if not os.path.exists(path):
            problems.append("%s: no current file %s" % (level, path))
            continue
        wires, pads, cuts, counts = layout.index(net_name)
        print("check_em: %s %s, %d wires, %d macro pin shapes, %d vias" %
              (level, net_name, counts["wires"], counts["pin shapes"], counts["vias"]), flush=True)

        via_segments = collections.defaultdict(list)
        over_limit = collections.defaultdict(list)
        lost = 0
        read = 0
        with open(path, newline="") as source:
            rows = csv.reader(source)
            header = next(rows, None)
            if header != HEADER:
                problems.append("%s: unexpected header %s" % (path, header))
                continue
            for number, row in enumerate(rows, start=2):
                try:
                    layer0, layer1 = row[0], row[3]
                    start = (float(row[1]), float(row[2]))
                    end = (float(row[4]), float(row[5]))
                    current = abs(float(row[6])) * PEAK_FACTOR
                    if len(row) != 7 or layer0 not in kinds or layer1 not in kinds:
                        raise ValueError
                except (ValueError, IndexError):
                    problems.append("%s line %d: unparsed: %s" % (path, number, ",".join(row)))
                    continue
                read += 1
                checked = layer0 if layer0 == layer1 else cut_layers.get((layer0, layer1))
                if checked is not None and limits[checked] is None:
                    problems.append("%s line %d: no DC limit for %s" % (path, number, checked))
                    continue
                where = "%s %.3f %.3f to %.3f %.3f" % (net_name, start[0], start[1], end[0], end[1])

                # Wire segment: width from the shape that carries it
                if layer0 == layer1:
                    width = wire_width(wires, pads, layer0, start, end)
                    if width is None:
                        lost += 1
                        if lost <= WORST_SHOWN:
                            problems.append("%s: no %s shape holds the segment %s" % (level, layer0, where))
                        continue
                    limit = limits[layer0] * 1e-3 * width * LIMIT_SHARE
                    results[layer0].append((current / limit, current, limit, "%s, %.2f um wide" % (where, width), None))
                    if current > limit:
                        over_limit[net_name].append((layer0, start, end, current, where))
                    continue

                # Via segment: find its via, and share the cuts among the via's segments
                cut = cut_layers.get((layer0, layer1))
                if cut is None:
                    problems.append("%s line %d: %s and %s are not neighbours" % (path, number, layer0, layer1))
                    continue
                middle = ((start[0] + end[0]) / 2.0, (start[1] + end[1]) / 2.0)
                nearest = None
                grid = cuts.get(cut)
                for position, box, count, area in (grid.around(middle[0], middle[1], VIA_REACH) if grid else ()):
                    reach = min(distance_to_box(box, *start), distance_to_box(box, *end),
                                distance_to_box(box, *middle))
                    if reach <= VIA_REACH and (nearest is None or reach < nearest[0]):
                        nearest = (reach, position, count, area)
                if nearest is None:
                    lost += 1
                    if lost <= WORST_SHOWN:
                        problems.append("%s: no %s via holds the segment %s" % (level, cut, where))
                    continue
                via_segments[nearest[1]].append((current, nearest[2], nearest[3], cut, where))

        for segments in via_segments.values():
            for current, count, area, cut, where in segments:
                share = count / len(segments)
                limit = limits[cut] * 1e-3 * share * LIMIT_SHARE
                if area is None:
                    problems.append("%s: a %s via without a cut shape at %s" % (level, cut, where))
                    continue
                results[cut].append((current / limit, current, limit, "%s, %.1f cuts of %.4f um2" % (where, share, area),
                                     limit * area))
        if lost:
            problems.append("%s %s: %d segments without a wire or via" % (level, net_name, lost))
        print("check_em: %s %s, %d segments read" % (level, net_name, read), flush=True)
        print_balance(level, path, over_limit[net_name], layout, net_name, run_folder)
    return results, problems


def print_balance(level, path, segments, layout, net_name, run_folder):
    # Print what the file's other branches carry at both ends of each wire segment over its limit,
    # and what the cells whose supply pins hold each end draw by the IR run's own power list.
    # Where neither these cells nor a tap can make up the difference, the file breaks Kirchhoff's
    # current law at that node. The verdict still takes the file's figure.
    if not segments:
        return
    ends = {}
    for layer, start, end, current, where in segments[:WORST_SHOWN]:
        for node in (start, end):
            ends[(layer, round(node[0], 4), round(node[1], 4))] = 0.0
    with open(path, newline="") as source:
        rows = csv.reader(source)
        next(rows, None)
        for row in rows:
            try:
                nodes = [(row[0], round(float(row[1]), 4), round(float(row[2]), 4)),
                         (row[3], round(float(row[4]), 4), round(float(row[5]), 4))]
                current = abs(float(row[6])) * PEAK_FACTOR
            except (ValueError, IndexError):
                continue
            for node in nodes:
                if node in ends:
                    ends[node] += current
    watts, volts = read_power_list(os.path.join(run_folder, "ir", "%s.tcl" % net_name))
    for layer, start, end, current, where in segments[:WORST_SHOWN]:
        sides = []
        for node in (start, end):
            total = ends[(layer, round(node[0], 4), round(node[1], 4))]
            cells = cells_at(layout, net_name, layer, node)
            if watts is None:
                drawn = "no power list"
            else:
                drawn = ", ".join("%s %s %.6f mA" % (name, master, watts.get(name, 0.0) / volts * PEAK_FACTOR * 1e3)
                                  for name, master in cells) or "no cell"
            sides.append("%.4f mA (cells: %s)" % (max(total - current, 0.0) * 1e3, drawn))
        print("%s balance: %.4f mA in %s, other branches %s at its start and %s at its end" %
              (level, current * 1e3, where, sides[0], sides[1]))


def read_power_list(path):
    # The IR run's script names each instance's power in watts and the supply in volts
    if not os.path.exists(path):
        return None, None
    text = open(path).read()
    volts = re.search(r'set ::so::volts "([^"]+)"', text)
    listed = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
    if not volts or not listed:
        return None, None
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', listed.group(1))
    watts = {}
    for name, value in zip(words[0::2], words[1::2]):
        watts[name.replace("\\", "")] = float(value)
    return watts, float(volts.group(1))


def cells_at(layout, net_name, layer, node):
    # Instances with a supply pin shape on this layer that holds the node
    found = []
    for instance, master, x, y, orientation in layout.components:
        macro = layout.macros[master]
        width, height = macro["size"]
        box = place_rect((0.0, 0.0, width, height), orientation, width, height, x, y)
        if not inside(box, node[0], node[1], ON_SHAPE):
            continue
        for pin in (net_name, net_name + "!"):
            for shape_layer, rect in macro["pins"].get(pin, ()):
                local = (rect[0] + macro["origin"][0], rect[1] + macro["origin"][1],
                         rect[2] + macro["origin"][0], rect[3] + macro["origin"][1])
                if shape_layer == layer and inside(place_rect(local, orientation, width, height, x, y),
                                                   node[0], node[1], ON_SHAPE):
                    found.append((instance.replace("\\", ""), master))
    return sorted(set(found))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro whose supply pins carry current")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "RUN"),
                        help="a level, its DEF and the sign-off run folder that holds ir/NET.current.csv")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--summary", help="JSON file for the per-layer table, written once every level is read")
    args = parser.parse_args()

    failed = 0
    summary = {}
    try:
        technology = read_technology(args.tech_lef)
        macros = read_macros(args.lef)
    except (OSError, Failure) as error:
        print("FAIL %s" % error)
        return 1

    for level, def_path, run_folder in args.level:
        try:
            results, problems = check_level(level, def_path, run_folder, args.nets, technology, macros)
        except (OSError, Failure) as error:
            print("FAIL %s: %s" % (level, error))
            failed += 1
            summary[level] = {"layers": [], "problems": [str(error)]}
            continue
        for problem in problems:
            print("FAIL %s" % problem)
        failed += len(problems)

        # Worst segments of each layer
        order = [name for name in technology[1] if name in results]
        for layer in order:
            segments = sorted(results[layer], key=lambda item: -item[0])
            print("%s %s: worst %d of %d segments" % (level, layer, min(WORST_SHOWN, len(segments)), len(segments)))
            for ratio, current, limit, where, area_limit in segments[:WORST_SHOWN]:
                print("  %6.3f  %9.3f mA of %8.3f mA  %s" % (ratio, current * 1e3, limit * 1e3, where))

        # Worst segment or via of each layer against its limit
        print("%s summary at %.2f times peak, limit %.0f%% of half the LEF value" % (level, PEAK_FACTOR, 100 * LIMIT_SHARE * 2))
        print("  %-10s %-4s %9s %7s %10s %10s %5s  %s" %
              ("layer", "kind", "segments", "worst", "current", "limit", "over", "place"))
        table = []
        for layer in order:
            worst = max(results[layer], key=lambda item: item[0])
            over = sum(1 for item in results[layer] if item[0] > 1.0)
            kind = "via" if technology[1][layer] == "CUT" else "wire"
            print("  %-10s %-4s %9d %7.3f %7.4f mA %7.4f mA %5d  %s" %
                  (layer, kind, len(results[layer]), worst[0], worst[1] * 1e3, worst[2] * 1e3, over, worst[3]))
            row = {"layer": layer, "kind": kind, "segments": len(results[layer]), "ratio": worst[0],
                   "current_ma": worst[1] * 1e3, "limit_ma": worst[2] * 1e3, "over": over, "place": worst[3]}

            # The same via under the per-um2 reading of the cut layer's value
            if kind == "via":
                area_worst = max(results[layer], key=lambda item: item[1] / item[4])
                row.update({"area_ratio": area_worst[1] / area_worst[4], "area_current_ma": area_worst[1] * 1e3,
                            "area_limit_ma": area_worst[4] * 1e3, "area_place": area_worst[3]})
            table.append(row)
            failed += over
        vias = [row for row in table if row["kind"] == "via"]
        if vias:
            worst_via = max(vias, key=lambda row: row["area_ratio"])
            print("%s worst via if the cut limit is read per um2: %s %.3f, %.4f mA of %.4f mA at %s" %
                  (level, worst_via["layer"], worst_via["area_ratio"], worst_via["area_current_ma"],
                   worst_via["area_limit_ma"], worst_via["area_place"]))
        if not results:
            print("FAIL %s: no segment checked" % level)
            failed += 1
        summary[level] = {"layers": table, "problems": problems}

    if args.summary:
        with open(args.summary, "w") as target:
            json.dump({"peak_factor": PEAK_FACTOR, "limit_share": LIMIT_SHARE, "failures": failed,
                       "levels": summary}, target, indent=1)
    print("%s electromigration: %d failures" % ("PASS" if failed == 0 else "FAIL", failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
