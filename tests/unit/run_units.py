#!/usr/bin/env python3
"""Run the unit testbenches of the tile's units and of the register block.

Usage: run_units.py BUILD_DIR -- SIMULATOR COMMAND

The simulator command is given by the caller. This script appends the option that names the top
module, the option that reads a file list, the list, and the plusargs. A run passes when the
simulator exits with 0 and prints the testbench's pass line. The tile testbenches also run with
+break, which makes each expect a wrong score, and those runs must fail after the bench started.
The tile's clock gate bench also runs on copies of the RTL that carry one of sign-off's surviving
mutants each, and each of those runs must fail on the check that the mutant breaks.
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
    ("tile clock gates", "vfe_tile", "tile/vfe_tile_gates_tb.sv", [], "PASS"),
    ("tile clock gates, wrong expected score", "vfe_tile", "tile/vfe_tile_gates_tb.sv", ["+break"], None),
    ("register block", "vfe_top", "regs/tb_vfe_regs.sv", [], "regs: PASS"),
    ("register port", "vfe_top", "regs/tb_vfe_reg_port.sv", [], "port: PASS"),
)


def read_rtl(name):
    return (ROOT / "rtl" / name).read_text()


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"unit: '{old}' not found once")
    return text.replace(old, new)


# Give each Hamming unit its number, so that a change can reach unit 2 alone
def numbered_units():
    hamming = replace_once(read_rtl("vfe_hamming.sv"), "  import vfe_pkg::*;\n(",
                           "  import vfe_pkg::*;\n#(\n  parameter int UNIT = 0\n) (")
    tile = replace_once(read_rtl("vfe_tile.sv"), "vfe_hamming u_hamming (", "vfe_hamming #(.UNIT(u)) u_hamming (")
    return hamming, tile


def best_gate_without_reset():
    hamming, tile = numbered_units()
    hamming = replace_once(hamming, "assign best_enable = stage_valid[3] || clear || !rst_n;",
                           "assign best_enable = stage_valid[3] || clear || (UNIT == 2 ? 1'b0 : !rst_n);")
    return {"vfe_hamming.sv": hamming, "vfe_tile.sv": tile}


def pixel_gate_open():
    tile = replace_once(read_rtl("vfe_tile.sv"), ".enable(corner_mode || descriptor_mode),", ".enable(1'b1),")
    return {"vfe_tile.sv": tile}


# name, testbench file, RTL copies, text of the error that must stop the run
MUTANT_CASES = (
    ("tile clock gates, unit 2's best-result gate without its reset term", "tile/vfe_tile_gates_tb.sv",
     best_gate_without_reset, "unit 2 result"),
    ("tile clock gates, pixel gate always open", "tile/vfe_tile_gates_tb.sv", pixel_gate_open, ": score "),
)


def file_list(build, level, bench, copies=None, label=None):
    design = subprocess.run([sys.executable, "scripts/design_files.py", level], cwd=ROOT, check=True,
                            capture_output=True, text=True).stdout.split()
    files = [str(ROOT / name) for name in design]

    # Stand the copies in for the RTL files of their names
    if copies:
        folder = build / label
        folder.mkdir(exist_ok=True)
        for name, text in copies.items():
            (folder / name).write_text(text)
        files = [str(folder / pathlib.Path(name).name) if pathlib.Path(name).name in copies else name
                 for name in files]

    if level == "vfe_top":
        files += sorted(str(path) for path in (ROOT / "tb" / "models").glob("*.sv"))
        files += [str(ROOT / "tb" / "cells" / name) for name in ("AO22x1_ASAP7_75t_L.sv", "INVx1_ASAP7_75t_L.sv")]
    files += [str(build / "ICGx1_ASAP7_75t_L.sv"), str(HERE / bench)]
    path = build / f"{label if copies else pathlib.Path(bench).stem}.f"
    path.write_text("\n".join(files) + "\n")
    return path


def main():
    split = sys.argv.index("--")
    build = pathlib.Path(sys.argv[1]).resolve()
    command = sys.argv[split + 1:]
    build.mkdir(parents=True, exist_ok=True)
    (build / "ICGx1_ASAP7_75t_L.sv").write_text(CLOCK_GATE_MODEL)

    runs = [(name, level, bench, plusargs, pass_line, None, None) for name, level, bench, plusargs, pass_line in CASES]
    runs += [(name, "vfe_tile", bench, [], None, copies, error) for name, bench, copies, error in MUTANT_CASES]

    passed = failed = 0
    for name, level, bench, plusargs, pass_line, copies, error in runs:
        top = pathlib.Path(bench).stem
        label = name.replace(",", "").replace("'", "").replace(" ", "_")
        files = file_list(build, level, bench, copies() if copies else None, label)
        result = subprocess.run(command + ["--top", top, "-f", str(files)] + plusargs,
                                cwd=build, capture_output=True, text=True)
        log = result.stdout + result.stderr
        (build / f"{label}.log").write_text(log)
        if pass_line is not None:
            good = result.returncode == 0 and any(line.strip().startswith(pass_line) for line in log.splitlines())
        else:
            # It must have run and then stopped on its own error count, not failed to build.
            good = result.returncode != 0 and " errors" in log and "PASS" not in log
            if error is not None:
                good = good and error in log
        if good:
            passed += 1
            print(f"unit: {name}: {'pass' if pass_line else 'fails as it must'}", flush=True)
            if error is not None:
                print("  " + next(line.strip() for line in log.splitlines() if error in line), flush=True)
        else:
            failed += 1
            print(f"unit: {name}: FAIL (exit {result.returncode})", flush=True)
            print("\n".join(log.splitlines()[-10:]))
    print(f"unit: {passed} of {len(runs)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
