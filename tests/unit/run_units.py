#!/usr/bin/env python3
"""Run the unit testbenches of the tile's units and of the register block.

Usage: run_units.py BUILD_DIR -- SIMULATOR COMMAND

The simulator command is given by the caller. This script appends the option that names the top
module, the option that reads a file list, the list, and the plusargs. A run passes when the
simulator exits with 0 and prints the testbench's pass line. The tile testbenches also run with
+break, which makes each expect a wrong score, and those runs must fail after the bench started.
"""

import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]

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

# name, level whose RTL the bench reads, testbench file, plusargs, pass line, or None for a run that must fail
CASES = (
    ("segment test", "vfe_tile", "tile/vfe_corner_tb.sv", [], "PASS"),
    ("segment test, wrong expected score", "vfe_tile", "tile/vfe_corner_tb.sv", ["+break"], None),
    ("Hamming unit", "vfe_tile", "tile/vfe_hamming_tb.sv", [], "PASS"),
    ("Hamming unit, wrong expected result", "vfe_tile", "tile/vfe_hamming_tb.sv", ["+break"], None),
    ("tile", "vfe_tile", "tile/vfe_tile_tb.sv", [], "PASS"),
    ("tile, wrong expected score", "vfe_tile", "tile/vfe_tile_tb.sv", ["+break"], None),
    ("register block", "vfe_top", "regs/tb_vfe_regs.sv", [], "regs: PASS"),
    ("register port", "vfe_top", "regs/tb_vfe_reg_port.sv", [], "port: PASS"),
)


def file_list(build, level, bench):
    design = subprocess.run([sys.executable, "scripts/design_files.py", level], cwd=ROOT, check=True,
                            capture_output=True, text=True).stdout.split()
    files = [str(ROOT / name) for name in design]
    if level == "vfe_top":
        files += sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.sv"))
        files += [str(ROOT / "tb" / "cells" / name) for name in ("AO22x1_ASAP7_75t_L.sv", "INVx1_ASAP7_75t_L.sv")]
    files += [str(build / "ICGx1_ASAP7_75t_L.sv"), str(HERE / bench)]
    path = build / f"{pathlib.Path(bench).stem}.f"
    path.write_text("\n".join(files) + "\n")
    return path


def main():
    split = sys.argv.index("--")
    build = pathlib.Path(sys.argv[1]).resolve()
    command = sys.argv[split + 1:]
    build.mkdir(parents=True, exist_ok=True)
    (build / "ICGx1_ASAP7_75t_L.sv").write_text(CLOCK_GATE_MODEL)

    passed = failed = 0
    for name, level, bench, plusargs, pass_line in CASES:
        top = pathlib.Path(bench).stem
        files = file_list(build, level, bench)
        result = subprocess.run(command + ["--top", top, "-f", str(files)] + plusargs,
                                cwd=build, capture_output=True, text=True)
        log = result.stdout + result.stderr
        label = name.replace(",", "").replace(" ", "_")
        (build / f"{label}.log").write_text(log)
        if pass_line is not None:
            good = result.returncode == 0 and any(line.strip().startswith(pass_line) for line in log.splitlines())
        else:
            # It must have run and then stopped on its own error count, not failed to build.
            good = result.returncode != 0 and " errors" in log and "PASS" not in log
        if good:
            passed += 1
            print(f"unit: {name}: {'pass' if pass_line else 'fails as it must'}", flush=True)
        else:
            failed += 1
            print(f"unit: {name}: FAIL (exit {result.returncode})", flush=True)
            print("\n".join(log.splitlines()[-10:]))
    print(f"unit: {passed} of {len(CASES)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
