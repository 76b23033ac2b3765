#!/usr/bin/env python3
# Outline of a level from the specification

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPEC = os.path.join(ROOT, "doc", "specification.rst")


def read_outlines(path):
    """Rows of the specification's outline table, by level."""
    with open(path) as handle:
        text = handle.read()
    start = text.find(".. list-table:: Outlines")
    if start < 0:
        raise ValueError(f"{path}: no outline table")
    rows = {}
    for match in re.finditer(r"   \* - ``(\w+)``\n     - ([\d.]+)\n     - ([\d.]+)\n     - ([\d., ]+)\n",
                             text[start:start + 2000]):
        margins = [float(value) for value in match.group(4).split(",")]
        if len(margins) != 4:
            raise ValueError(f"{path}: {match.group(1)} needs four core margins")
        rows[match.group(1)] = (float(match.group(2)), float(match.group(3)), margins)
    if not rows:
        raise ValueError(f"{path}: outline table has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--spec", default=SPEC)
    args = parser.parse_args()
    try:
        rows = read_outlines(args.spec)
    except (OSError, ValueError) as error:
        print(f"outline: {error}", file=sys.stderr)
        return 1
    if args.level not in rows:
        print(f"outline: {args.level} is not in the outline table of {args.spec}", file=sys.stderr)
        return 1
    width, height, margins = rows[args.level]
    print(f"{width} {height} {' '.join(str(value) for value in margins)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
