#!/usr/bin/env python3
"""Run the feature path testbenches.

Usage: run_benches.py BUILD_DIR -- SIMULATOR COMMAND

The simulator command is given by the caller and must end with the option that
reads a file list, which this script appends, followed by plusargs. Each
testbench is the only top-level module of its list.
"""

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

DESIGN = ("vfe_pkg.sv", "vfe_feature_pkg.sv", "vfe_clock_gate.sv", "vfe_sram_256x64.sv", "vfe_sram_128x64.sv",
          "vfe_nms.sv", "vfe_feature_queue.sv", "vfe_merger.sv", "vfe_feature_path.sv")
MODELS = ("fakeram7_256x256.sv", "fakeram_256x64.sv", "fakeregfile_128x64.sv")

# name, file list, plusargs, text a passing run prints, or the source file that a failing run must name
CASES = (
    ("macro models", "models.f", [], "PASS macro models", None),
    ("feature path seed 1", "feature_path.f", ["+seed=1"], "PASS feature path", None),
    ("feature path seed 2", "feature_path.f", ["+seed=2"], "PASS feature path", None),
    ("feature path seed 3", "feature_path.f", ["+seed=3"], "PASS feature path", None),
    ("feature path seed 4", "feature_path.f", ["+seed=4"], "PASS feature path", None),
    ("wrong expected score", "feature_path.f", ["+seed=1", "+break_expectation"], None, "tb_feature_path.sv"),
    ("wrong expected dropped count", "feature_path.f", ["+seed=1", "+break_dropped"], None, "tb_feature_path.sv"),
    ("lists kept by stripe", "feature_path.f", ["+seed=1", "+break_region"], None, "tb_feature_path.sv"),
    ("feature write three cycles late", "feature_path.f", ["+seed=1", "+delay_write"], None, "vfe_nms.sv"),
    ("input stop ignored", "feature_path.f", ["+seed=1", "+ignore_hold"], None, "vfe_feature_queue.sv"),
)

# A run that must fail counts only once the bench has started, so that a build error naming the
# same file is never taken for the check firing.
STARTED = "frame 0: "


def write_lists(build):
    (build / "ICGx1_ASAP7_75t_L.sv").write_text(CLOCK_GATE_MODEL)
    models = [str(ROOT / "tb" / "models" / name) for name in MODELS]
    design = [str(ROOT / "rtl" / name) for name in DESIGN]
    (build / "models.f").write_text("\n".join(models + [str(HERE / "tb_macro_models.sv")]) + "\n")
    files = design + models[1:] + [str(build / "ICGx1_ASAP7_75t_L.sv"), str(HERE / "tb_feature_path.sv")]
    (build / "feature_path.f").write_text("\n".join(files) + "\n")


def main():
    split = sys.argv.index("--")
    build = pathlib.Path(sys.argv[1]).resolve()
    command = sys.argv[split + 1:]
    build.mkdir(parents=True, exist_ok=True)
    write_lists(build)

    failed = 0
    for name, file_list, plusargs, passing, failing_source in CASES:
        result = subprocess.run(command + [str(build / file_list)] + plusargs, cwd=build,
                                capture_output=True, text=True)
        log = result.stdout + result.stderr
        (build / (name.replace(" ", "_") + ".log")).write_text(log)
        errors = [line for line in log.splitlines() if "ERROR" in line or "Error" in line]
        if passing:
            good = result.returncode == 0 and passing in log and not errors
            print(f"feature path bench: {name}: {'pass' if good else 'FAIL'}", flush=True)
        else:
            started = STARTED in log
            good = started and result.returncode != 0 and any(failing_source in line for line in errors)
            verdict = "fails as it must" if good else "FAIL, the check did not fire"
            if not started:
                verdict = "FAIL, the bench never started"
            print(f"feature path bench: {name}: {verdict}", flush=True)
        if not good:
            failed += 1
            print("\n".join(errors[:10]))
    print(f"{len(CASES) - failed} of {len(CASES)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
