#!/usr/bin/env python3
"""Check the top's bump pads, M9 straps and keep-out in a DEF against the floorplan settings."""

import argparse
import re
import sys
from collections import defaultdict

SUPPLIES = ("VDD", "VSS")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+([-0-9.]+)\s*$", line)
        if match:
            settings[match.group(1)] = float(match.group(2))
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    """Split a DEF section into statements that begin with '-' and end with ';'."""
    return [part.strip() for part in re.split(r";\s*\n", text) if part.strip().startswith("-")]


def section(text, name):
    match = re.search(r"^%s\b.*?$(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


class Box:
    def __init__(self, x1, y1, x2, y2):
        self.x1, self.x2 = min(x1, x2), max(x1, x2)
        self.y1, self.y2 = min(y1, y2), max(y1, y2)

    def overlaps(self, other, margin=-0.0005):
        return (self.x1 < other.x2 + margin and other.x1 < self.x2 + margin
                and self.y1 < other.y2 + margin and other.y1 < self.y2 + margin)

    def touches(self, other):
        return self.overlaps(other, 0.0005)

    def contains_point(self, x, y):
        return self.x1 < x < self.x2 and self.y1 < y < self.y2

    def __repr__(self):
        return "(%.3f %.3f)-(%.3f %.3f)" % (self.x1, self.y1, self.x2, self.y2)


def points_of(text, scale):
    """Points of a DEF path, with '*' repeating the last coordinate."""
    points = []
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text):
        last = points[-1] if points else (0.0, 0.0)
        points.append((last[0] if x == "*" else int(x) / scale, last[1] if y == "*" else int(y) / scale))
    return points


def special_wires(text, scale):
    """(net, layer, box) of every special-wire segment, and (net, x, y) of every special via."""
    wires, vias = [], []
    for statement in statements(section(text, "SPECIALNETS")):
        net = statement.split()[1]
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER)|\bNEW\b", statement)[1:]:
            match = re.match(r"\s*(\w+)\s+(\d+)(.*)", part, re.S)
            if not match:
                continue
            layer, width, rest = match.group(1), int(match.group(2)) / scale, match.group(3)
            path = points_of(rest, scale)
            if re.search(r"\)\s*[A-Za-z]\w*\s*$", rest.strip()) and len(path) == 1:
                vias.append((net, path[0][0], path[0][1]))
                continue
            for (x1, y1), (x2, y2) in zip(path, path[1:]):
                half = width / 2
                if x1 == x2:
                    wires.append((net, layer, Box(x1 - half, y1, x2 + half, y2)))
                else:
                    wires.append((net, layer, Box(x1, y1 - half, x2, y2 + half)))
    return wires, vias


def supply_pads(text, scale):
    """(net, layer, bounding box, shapes) of every port of the supply pins."""
    pads = []
    for statement in statements(section(text, "PINS")):
        match = re.search(r"\+ NET (\S+)", statement)
        if not match or match.group(1) not in SUPPLIES:
            continue
        for port in re.split(r"\+ PORT", statement)[1:] or [statement]:
            layers = re.findall(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not layers or not place:
                continue
            x, y = int(place.group(1)), int(place.group(2))
            shapes = [Box((x + int(x1)) / scale, (y + int(y1)) / scale, (x + int(x2)) / scale, (y + int(y2)) / scale)
                      for _, x1, y1, x2, y2 in layers]
            bounds = Box(min(box.x1 for box in shapes), min(box.y1 for box in shapes),
                         max(box.x2 for box in shapes), max(box.y2 for box in shapes))
            names = sorted(set(layer for layer, *_ in layers))
            pads.append((match.group(1), "+".join(names), bounds, shapes))
    return pads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/vfe_top/settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="LEF files that give the component sizes")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    pitch, pad_size, keepout_size = settings["bump_pitch"], settings["pad_size"], settings["keepout_size"]
    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = points_of(re.search(r"DIEAREA(.*?);", text).group(1), scale)
    die_width, die_height = max(p[0] for p in die), max(p[1] for p in die)
    keepout = Box(die_width - keepout_size, die_height - keepout_size, die_width, die_height)
    faults = []
    print("check_bumps: %s, die %.2f x %.2f um, keep-out %s" % (args.def_file, die_width, die_height, keepout))

    # pads
    pads = supply_pads(text, scale)
    print("check_bumps: %d supply pin shapes" % len(pads))
    if not pads:
        faults.append("no supply pads")
    for net, layer, box, _ in pads:
        if layer != "M9" or abs(box.x2 - box.x1 - pad_size) > 0.001 or abs(box.y2 - box.y1 - pad_size) > 0.001:
            faults.append("%s pad %s on %s does not fill a %.0f um M9 square" % (net, box, layer, pad_size))

    # pitch and checkerboard
    if pads:
        x0 = min((box.x1 + box.x2) / 2 for _, _, box, _ in pads)
        y0 = min((box.y1 + box.y2) / 2 for _, _, box, _ in pads)
        sites = {}
        for net, _, box, _ in pads:
            column = ((box.x1 + box.x2) / 2 - x0) / pitch
            row = ((box.y1 + box.y2) / 2 - y0) / pitch
            if abs(column - round(column)) > 1e-3 or abs(row - round(row)) > 1e-3:
                faults.append("%s pad %s is off the %.0f um pitch" % (net, box, pitch))
                continue
            sites[(round(column), round(row))] = net
        parity = {}
        for (column, row), net in sites.items():
            parity.setdefault((column + row) % 2, set()).add(net)
        for key, nets in parity.items():
            if len(nets) > 1:
                faults.append("pads of %s share one colour of the checkerboard" % " and ".join(sorted(nets)))
        columns = 1 + max(column for column, _ in sites) if sites else 0
        rows = 1 + max(row for _, row in sites) if sites else 0
        for column in range(columns):
            for row in range(rows):
                x, y = x0 + column * pitch, y0 + row * pitch
                box = Box(x - pad_size / 2, y - pad_size / 2, x + pad_size / 2, y + pad_size / 2)
                if (column, row) not in sites and not box.overlaps(keepout) and box.x2 <= die_width and box.y2 <= die_height:
                    faults.append("bump site (%d, %d) at (%.3f, %.3f) has no pad" % (column, row, x, y))
        print("check_bumps: %d x %d bump sites at %.0f um from (%.3f, %.3f), %d pads (%s)" % (
            columns, rows, pitch, x0, y0, len(sites),
            ", ".join("%s %d" % (net, list(sites.values()).count(net)) for net in SUPPLIES)))

    # straps, stubs and the other net
    wires, vias = special_wires(text, scale)
    print("check_bumps: %d special wire segments, %d special vias" % (len(wires), len(vias)))
    m9 = [(net, box) for net, layer, box in wires if layer == "M9"]
    straps = [(net, box) for net, box in m9 if box.y2 - box.y1 > 2 * pitch]
    print("check_bumps: %d M9 straps (%s)" % (len(straps), ", ".join(
        "%s %d" % (net, sum(1 for strap_net, _ in straps if strap_net == net)) for net in SUPPLIES)))
    for net, _, pad, _ in pads:
        for other, box in m9:
            if other != net and box.overlaps(pad):
                faults.append("%s M9 wire %s runs through the %s pad %s" % (other, box, net, pad))
        stubs = [box for wire_net, box in m9 if wire_net == net and box.touches(pad) and box.y2 - box.y1 < pad_size + 0.001
                 and (box.x1 >= pad.x2 - 0.001 or box.x2 <= pad.x1 + 0.001)]
        reached = [strap for stub in stubs for strap_net, strap in straps if strap_net == net and stub.overlaps(strap)]
        if not reached:
            faults.append("%s pad %s reaches no strap of its net by an M9 stub" % (net, pad))
        elif min(max(stub.x2 - stub.x1 for stub in stubs), pitch) > pitch / 2:
            faults.append("%s pad %s has a stub longer than half a pitch" % (net, pad))

    # keep-out
    for net, layer, box in wires:
        if box.overlaps(keepout):
            faults.append("%s %s wire %s in the keep-out" % (net, layer, box))
    for net, x, y in vias:
        if keepout.contains_point(x, y):
            faults.append("%s via at (%.3f, %.3f) in the keep-out" % (net, x, y))
    for net, _, box, _ in pads:
        if box.overlaps(keepout):
            faults.append("%s pad %s in the keep-out" % (net, box))
    sizes = read_lef_sizes(args.lef)
    unsized = set()
    for statement in statements(section(text, "COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if not place:
            continue
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        width, height = sizes.get(words[2], (0.0, 0.0))
        if words[2] not in sizes:
            unsized.add(words[2])
        if place.group(3) in ("W", "E", "FW", "FE"):
            width, height = height, width
        if Box(x, y, x + width, y + height).overlaps(keepout) or keepout.contains_point(x, y):
            faults.append("component %s (%s) in the keep-out" % (words[1], words[2]))
    if unsized:
        print("check_bumps: note: %d masters without a LEF size are checked by their origin only" % len(unsized))
    for statement in statements(section(text, "PINS")):
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if place and keepout.contains_point(int(place.group(1)) / scale, int(place.group(2)) / scale):
            faults.append("pin %s in the keep-out" % statement.split()[1])
    for statement in statements(section(text, "NETS")):
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", statement)[1:]:
            path = points_of(part, scale)
            for (x1, y1), (x2, y2) in zip(path, path[1:] or path):
                if Box(x1 - 0.001, y1 - 0.001, x2 + 0.001, y2 + 0.001).overlaps(keepout):
                    faults.append("net %s wire at (%.3f, %.3f) in the keep-out" % (statement.split()[1], x1, y1))

    # blockages
    blocked = set()
    placement = False
    for statement in statements(section(text, "BLOCKAGES")):
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
            box = Box(*(int(value) / scale for value in rect))
            covers = box.x1 <= keepout.x1 + 0.001 and box.y1 <= keepout.y1 + 0.001 and box.x2 >= keepout.x2 - 0.001 and box.y2 >= keepout.y2 - 0.001
            layer = re.search(r"- LAYER (\S+)", statement)
            if covers and layer:
                blocked.add(layer.group(1))
            if covers and statement.startswith("- PLACEMENT"):
                placement = True
    layers = ["M%d" % number for number in range(1, 10)]
    missing = [layer for layer in layers if layer not in blocked]
    if missing:
        faults.append("no routing blockage over the keep-out on %s" % " ".join(missing))
    if not placement:
        faults.append("no placement blockage over the keep-out")
    print("check_bumps: keep-out blocked for placement %s and routing on %d layers" % (
        "yes" if placement else "no", len([layer for layer in layers if layer in blocked])))

    for fault in faults[:50]:
        print("check_bumps: FAIL %s" % fault)
    if len(faults) > 50:
        print("check_bumps: FAIL and %d more" % (len(faults) - 50))
    print("check_bumps: %s" % ("PASS" if not faults else "FAIL, %d faults" % len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
