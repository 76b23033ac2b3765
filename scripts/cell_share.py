#!/usr/bin/env python3
# Cell counts and threshold-voltage shares

import re
import sys

SLVT_LIMIT = 25.0

# Taps, fillers and decaps are physical only and are not counted as cells.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOURS = (("_L", "LVT"), ("_SL", "SLVT"), ("_R", "RVT"))


def standard_cell(master):
    return "_ASAP7_75t_" in master and not master.startswith(PHYSICAL)


def read_report(path):
    """Count and area of each cell of a synthesis cell report."""
    counts = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and match.group(3) != "cells":
            counts[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    return counts


def read_netlist(path):
    """Count of each standard cell instantiated in a structural netlist."""
    counts = {}
    for line in open(path):
        match = re.match(r"\s*(\w+)\s+\S+\s*\(", line)
        if match and standard_cell(match.group(1)):
            count, _ = counts.get(match.group(1), (0, None))
            counts[match.group(1)] = (count + 1, None)
    return counts


def read_def(path):
    """Count of each standard cell among the components of a DEF."""
    counts = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match and standard_cell(match.group(1)):
                count, _ = counts.get(match.group(1), (0, None))
                counts[match.group(1)] = (count + 1, None)
    return counts


def shares(masters):
    """Cells and the percentage of each flavour, from a count of each master."""
    cells = sum(count for name, count in masters.items() if standard_cell(name))
    result = {}
    for suffix, flavour in FLAVOURS:
        flavoured = sum(count for name, count in masters.items()
                        if standard_cell(name) and name.endswith("_ASAP7_75t" + suffix))
        result[flavour] = 100.0 * flavoured / cells if cells else 0.0
    return cells, result


def read_counts(path):
    if path.endswith(".v"):
        return read_netlist(path)
    if path.endswith(".def"):
        return read_def(path)
    return read_report(path)


def main():
    failed = False
    print(f"{'file':44} {'cells':>7} {'area um2':>9} {'flops':>6} {'LVT %':>6} {'SLVT %':>6} {'RVT %':>6}")
    for path in sys.argv[1:]:
        try:
            counts = read_counts(path)
        except OSError as error:
            print(f"{path:44} cannot be read: {error.strerror}")
            failed = True
            continue
        cells, percent = shares({name: count for name, (count, _) in counts.items()})
        if not cells:
            print(f"{path:44} holds no standard cells")
            failed = True
            continue
        areas = [area for _, area in counts.values()]
        area = f"{sum(areas):9.1f}" if None not in areas else f"{'-':>9}"
        flops = sum(count for name, (count, _) in counts.items() if name.startswith(("DFF", "SDF")))
        print(f"{path:44} {cells:7d} {area} {flops:6d} {percent['LVT']:6.1f} {percent['SLVT']:6.1f} {percent['RVT']:6.1f}")
        if percent["SLVT"] > SLVT_LIMIT:
            print(f"  SLVT share {percent['SLVT']:.1f}% is over {SLVT_LIMIT:.0f}%")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
