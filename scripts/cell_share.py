#!/usr/bin/env python3
"""Cell counts, area and threshold-voltage shares of synthesized netlists."""

import re
import sys

SLVT_LIMIT = 25.0


def read_cells(path):
    counts = {}
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if match and match.group(3) != "cells":
            counts[match.group(3)] = (int(match.group(1)), float(match.group(2)))
    return counts


def main():
    failed = False
    print(f"{'netlist':44} {'cells':>7} {'area um2':>9} {'flops':>6} {'LVT %':>6} {'SLVT %':>6} {'RVT %':>6}")
    for path in sys.argv[1:]:
        counts = read_cells(path)
        cells = sum(count for count, _ in counts.values())
        area = sum(area for _, area in counts.values())
        flops = sum(count for name, (count, _) in counts.items() if name.startswith(("DFF", "SDF")))
        shares = {}
        for suffix, flavour in (("_L", "LVT"), ("_SL", "SLVT"), ("_R", "RVT")):
            standard = sum(count for name, (count, _) in counts.items() if name.endswith("_ASAP7_75t" + suffix))
            shares[flavour] = 100.0 * standard / cells if cells else 0.0
        print(f"{path:44} {cells:7d} {area:9.1f} {flops:6d} {shares['LVT']:6.1f} {shares['SLVT']:6.1f} {shares['RVT']:6.1f}")
        if shares["SLVT"] > SLVT_LIMIT:
            print(f"  SLVT share {shares['SLVT']:.1f}% is over {SLVT_LIMIT:.0f}%")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
