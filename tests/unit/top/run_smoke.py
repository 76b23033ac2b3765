#!/usr/bin/env python3
"""Run the top-level smoke cases.

Usage: run_smoke.py BUILD_DIR -- SIMULATOR COMMAND

The simulator command is given by the caller and must end with the option that
reads a file list, which this script appends, followed by plusargs.
"""

import os
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# Behavioural clock gate for the simulator, since the kit ships no LVT cell model
CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""

CASES = ("corner", "corner_short", "corner_cuts", "descriptor", "descriptor_short", "match")
SETTINGS = ((0, 0, 1), (30, 50, 2), (5, 90, 3), (0, -1, 4))


def main():
    split = sys.argv.index("--")
    build = pathlib.Path(sys.argv[1]).resolve()
    command = sys.argv[split + 1:]
    build.mkdir(parents=True, exist_ok=True)

    # Generate the cases and the file list
    subprocess.run([sys.executable, str(HERE / "smoke_cases.py"), str(build)], check=True)
    (build / "ICGx1_ASAP7_75t_L.sv").write_text(CLOCK_GATE_MODEL)
    design = subprocess.run([sys.executable, "scripts/design_files.py", "vfe_top"], cwd=ROOT, check=True,
                            capture_output=True, text=True).stdout.split()
    files = [str(ROOT / name) for name in design]
    files += sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.sv"))
    files += [str(ROOT / "tb" / "cells" / name) for name in ("AO22x1_ASAP7_75t_L.sv", "INVx1_ASAP7_75t_L.sv")]
    files += [str(build / "ICGx1_ASAP7_75t_L.sv"), str(HERE / "tb_top_smoke.sv")]
    (build / "files.f").write_text("\n".join(files) + "\n")

    passed = 0
    failed = 0
    for case in CASES:
        for gaps, stalls, seed in SETTINGS:
            # a negative stall share toggles the result ready every cycle
            label = f"{case} gaps {gaps}% " + (f"stalls {stalls}%" if stalls >= 0 else "ready toggling")
            plusargs = [f"+case={case}", f"+gaps={gaps}", f"+stalls={max(stalls, 0)}", f"+seed={seed}"]
            if stalls < 0:
                plusargs.append("+toggle")
            result = subprocess.run(command + [str(build / "files.f")] + plusargs,
                                    cwd=build, capture_output=True, text=True)
            log = result.stdout + result.stderr
            (build / f"{case}_{seed}.log").write_text(log)
            if result.returncode == 0 and f"PASS {case}" in log:
                passed += 1
                print(f"smoke: {label}: pass", flush=True)
            else:
                failed += 1
                print(f"smoke: {label}: FAIL", flush=True)
                print("\n".join([line for line in log.splitlines() if "ERROR" in line][:10]))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
