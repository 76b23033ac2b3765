#!/usr/bin/env python3
"""Print the RTL files of a level, from its design description or from rtl/."""

import json
import pathlib
import sys


def main():
    level = sys.argv[1]
    design = pathlib.Path("designs") / f"{level}.json"
    if design.exists():
        files = json.loads(design.read_text())["files"]
    else:
        sources = sorted(pathlib.Path("rtl").glob("*.sv"))
        packages = [str(path) for path in sources if path.stem.endswith("_pkg")]
        files = sorted(packages, key=lambda name: name != "rtl/vfe_pkg.sv")
        files += [str(path) for path in sources if not path.stem.endswith("_pkg")]
    print(" ".join(files))


if __name__ == "__main__":
    main()
