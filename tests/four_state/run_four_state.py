#!/usr/bin/env python3
"""Four-state reset check.

Usage: run_four_state.py BUILD_DIR --tile-netlist FILE --top-netlist FILE
                         -- SIMULATOR COMMAND

The simulator command must end with the option that reads a file list.
"""

import argparse
import pathlib
import subprocess
import sys

import cell_models

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
PACKAGE = str(ROOT / "rtl" / "vfe_pkg.sv")
MACROS = sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.sv"))

# The register port's request flag with its reset taken out
BROKEN_FILE = "vfe_reg_bridge.sv"
BROKEN_LINE = "      request <= 1'b0;\n"


def design_files(level):
    names = subprocess.run([sys.executable, "scripts/design_files.py", level], cwd=ROOT, check=True,
                           capture_output=True, text=True).stdout.split()
    return [str(ROOT / name) for name in names]


def broken_copy(build):
    """Copy the bridge with one reset assignment removed."""
    source = ROOT / "rtl" / BROKEN_FILE
    text = source.read_text()
    if text.count(BROKEN_LINE) < 1:
        raise SystemExit(f"four-state: {BROKEN_FILE} has no line '{BROKEN_LINE.strip()}' to remove")
    target = build / BROKEN_FILE
    target.write_text(text.replace(BROKEN_LINE, "", 1))
    return str(source), str(target)


def main():
    split = sys.argv.index("--")
    arguments = argparse.ArgumentParser()
    arguments.add_argument("build")
    arguments.add_argument("--tile-netlist", required=True)
    arguments.add_argument("--top-netlist", required=True)
    options = arguments.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    build = pathlib.Path(options.build).resolve()
    build.mkdir(parents=True, exist_ok=True)

    # Collect the files of each run
    cells = cell_models.write_models(build / "cells")
    tile_bench = str(HERE / "tb_four_state_tile.sv")
    top_bench = str(HERE / "tb_four_state_top.sv")
    tile_netlist = str(pathlib.Path(options.tile_netlist).resolve())
    top_netlist = str(pathlib.Path(options.top_netlist).resolve())
    original, broken = broken_copy(build)
    top_rtl = design_files("vfe_top")
    cases = (
        ("tile RTL", design_files("vfe_tile") + cells + [tile_bench], [], "PASS four-state tile"),
        ("tile netlist", [PACKAGE, tile_netlist] + cells + [tile_bench], [tile_netlist], "PASS four-state tile"),
        ("top RTL", top_rtl + MACROS + cells + [top_bench], [], "PASS four-state top"),
        ("top netlist", [PACKAGE, top_netlist, tile_netlist] + MACROS + cells + [top_bench],
         [top_netlist, tile_netlist], "PASS four-state top"),
        ("top RTL without the reset of the request flag",
         [broken if name == original else name for name in top_rtl] + MACROS + cells + [top_bench], [],
         "reg_ack is unknown"),
    )

    failed = 0
    for name, files, netlists, expected in cases:
        label = name.replace(" ", "_")
        missing = [path for path in netlists if not pathlib.Path(path).exists()]
        if missing:
            print(f"four-state: {name}: FAIL, no netlist {missing[0]}", flush=True)
            failed += 1
            continue
        (build / f"{label}.f").write_text("\n".join(files) + "\n")
        print(f"four-state: {name}: running", flush=True)
        result = subprocess.run(command + [str(build / f"{label}.f")], cwd=build, capture_output=True, text=True)
        log = result.stdout + result.stderr
        (build / f"{label}.log").write_text(log)
        reports = [line for line in log.splitlines() if line.startswith("four-state") or "ERROR" in line]
        if expected.startswith("PASS"):
            good = result.returncode == 0 and expected in log and "ERROR" not in log
            verdict = "pass" if good else "FAIL"
        else:
            good = result.returncode != 0 and expected in log
            verdict = "fails as it must" if good else "FAIL, the check did not fire"
        print("\n".join("  " + line for line in reports[:16]))
        print(f"four-state: {name}: {verdict}", flush=True)
        failed += not good

    print(f"four-state: {len(cases) - failed} of {len(cases)} runs as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
