#!/usr/bin/env python3
"""Run the top-level run sequences.

Usage: run_sequences.py BUILD_DIR -- SIMULATOR COMMAND

The simulator command is given by the caller and must end with the option that
reads a file list, which this script appends, followed by plusargs.
"""

import pathlib
import subprocess
import sys

from run_smoke import CLOCK_GATE_MODEL

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

SEQUENCES = ("corner_then_lists", "aborted_corner_runs")


def main():
    split = sys.argv.index("--")
    build = pathlib.Path(sys.argv[1]).resolve()
    command = sys.argv[split + 1:]
    build.mkdir(parents=True, exist_ok=True)

    # Generate the sequences and the file list
    subprocess.run([sys.executable, str(HERE / "sequence_cases.py"), str(build)], check=True)
    (build / "ICGx1_ASAP7_75t_L.sv").write_text(CLOCK_GATE_MODEL)
    design = subprocess.run([sys.executable, "scripts/design_files.py", "vfe_top"], cwd=ROOT, check=True,
                            capture_output=True, text=True).stdout.split()
    files = [str(ROOT / name) for name in design]
    files += sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.sv"))
    files += [str(ROOT / "tb" / "cells" / name) for name in ("AO22x1_ASAP7_75t_L.sv", "INVx1_ASAP7_75t_L.sv")]
    files += [str(build / "ICGx1_ASAP7_75t_L.sv"), str(HERE / "tb_top_sequence.sv")]
    (build / "files.f").write_text("\n".join(files) + "\n")

    # Run each sequence
    passed = 0
    failed = 0
    for name in SEQUENCES:
        result = subprocess.run(command + [str(build / "files.f"), f"+case={name}"],
                                cwd=build, capture_output=True, text=True)
        log = result.stdout + result.stderr
        (build / f"{name}.log").write_text(log)
        if result.returncode == 0 and f"PASS {name}" in log:
            passed += 1
            print(f"sequence: {name}: pass", flush=True)
        else:
            failed += 1
            print(f"sequence: {name}: FAIL", flush=True)
            print("\n".join([line for line in log.splitlines() if "ERROR" in line or "Error" in line][:10]))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
