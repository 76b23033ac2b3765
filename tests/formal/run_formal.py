#!/usr/bin/env python3
# Formal checks of the equivalent mutants of the top and the tile

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def read_rtl(name):
    return (ROOT / "rtl" / name).read_text()


def strip_properties(text):
    text = re.sub(r"^\s*property\b.*?endproperty\s*$", "", text, flags=re.S | re.M)
    return re.sub(r"^\s*\w+\s*:\s*assert property\s*\(.*?\);\s*$", "", text, flags=re.M)


def replace_once(text, old, new, count=1):
    if text.count(old) < count:
        sys.exit(f"formal: '{old}' not found {count} times")
    return text.replace(old, new, count)


def line_buffer_design():
    return strip_properties(read_rtl("vfe_line_buffer.sv"))


def line_buffer_mutant(lose_column_reset):
    text = line_buffer_design()
    text = replace_once(text, "module vfe_line_buffer", "module vfe_line_buffer_mutant")
    # The mutant: rst_n stuck at 1 in the first always_ff
    text = replace_once(text, "if (!rst_n) begin", "if (!1'b1) begin")
    if lose_column_reset:
        text = replace_once(text, "if (!rst_n) begin", "if (!1'b1) begin")
    return text


def nms_design(late_row):
    text = strip_properties(read_rtl("vfe_nms.sv"))
    if late_row:
        # A wrong change for the failing run: each step is decided as the row below
        text = replace_once(text, "decide_row <= step_row;", "decide_row <= step_row + 1'b1;")
    return text


def tile_second_index_hamming(ungated):
    text = read_rtl("vfe_hamming.sv")
    text = replace_once(text, "  output logic [MATCH_RESULT_BITS-1:0] result\n);",
                        "  output logic [MATCH_RESULT_BITS-1:0] result,\n"
                        "  output logic [MATCH_RESULT_BITS-1:0] result_mutant\n);")
    # The mutant: stage_valid[3] stuck at 1 in the second-rank condition, for second_index alone.
    # Its register below copies the design's, so stop if the design's has changed.
    design_rank = """    end else if (stage_valid[3] && beats_second) begin
      second_distance <= distance;
      second_index <= reference_index;
    end"""
    if design_rank not in text:
        sys.exit("formal: the second-rank branch of vfe_hamming has changed")

    # A wrong change for the failing run: the mutant's register without the best-result gate
    clock = "clk" if ungated else "best_clk"
    return replace_once(text, "  assign result = {best_distance, best_index, second_distance, second_index};\n", f"""\
  assign result = {{best_distance, best_index, second_distance, second_index}};

  logic [REF_INDEX_BITS-1:0] second_index_mutant;

  always_ff @(posedge {clock}) begin
    if (!rst_n || clear) begin
      second_index_mutant <= EMPTY_INDEX;
    end else if (stage_valid[3] && beats_best) begin
      second_index_mutant <= best_index;
    end else if (beats_second) begin
      second_index_mutant <= reference_index;
    end
  end

  assign result_mutant = {{best_distance, best_index, second_distance, second_index_mutant}};
""")


def tile_second_index_tile():
    text = read_rtl("vfe_tile.sv")
    text = replace_once(text, "  output logic [MATCH_RESULT_BITS-1:0] result_data\n);",
                        "  output logic [MATCH_RESULT_BITS-1:0] result_data,\n"
                        "  output logic [MATCH_RESULT_BITS-1:0] result_data_mutant\n);")
    text = replace_once(text, "  logic [3:0][MATCH_RESULT_BITS-1:0] unit_result;\n",
                        "  logic [3:0][MATCH_RESULT_BITS-1:0] unit_result;\n"
                        "  logic [3:0][MATCH_RESULT_BITS-1:0] unit_result_mutant;\n"
                        "  logic [3:0][MATCH_RESULT_BITS-1:0] mutant_result;\n")
    text = replace_once(text, "        .result(unit_result[u])\n",
                        "        .result(unit_result[u]),\n        .result_mutant(unit_result_mutant[u])\n")
    text = replace_once(text, "      assign unit_result[u] = '0;\n",
                        "      assign unit_result[u] = '0;\n      assign unit_result_mutant[u] = '0;\n")
    # The mutant tile takes unit 2's result from the mutant register and every other from the design
    return replace_once(text, "\nendmodule", """
  always_comb begin
    mutant_result = unit_result;
    mutant_result[2] = unit_result_mutant[2];
  end

  always_ff @(posedge match_clk) begin
    result_data_mutant <= mutant_result[selected_unit];
  end

endmodule""")


def sby_job(top, files, parameters, depth, mode, engine, multiclock):
    reads = " ".join(str(f) for f in files)
    settings = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    return f"""[options]
mode {mode}
depth {depth}
multiclock {"on" if multiclock else "off"}

[engines]
{engine}

[script]
read_slang --top {top} {settings} {reads}
prep -top {top}

[files]
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="folder for the copies and the runs")
    parser.add_argument("--only", help="run only the jobs whose names contain this text")
    args = parser.parse_args()

    build = Path(args.build).resolve()
    sources = build / "src"
    sources.mkdir(parents=True, exist_ok=True)

    # Write the copies that the jobs read
    copies = {
        "vfe_line_buffer.sv": line_buffer_design(),
        "vfe_line_buffer_mutant.sv": line_buffer_mutant(False),
        "vfe_line_buffer_mutant_column.sv": line_buffer_mutant(True),
        "vfe_nms.sv": nms_design(False),
        "vfe_nms_late_row.sv": nms_design(True),
        "vfe_hamming_second_index.sv": tile_second_index_hamming(False),
        "vfe_hamming_second_index_ungated.sv": tile_second_index_hamming(True),
        "vfe_tile_second_index.sv": tile_second_index_tile(),
    }
    for name, text in copies.items():
        (sources / name).write_text(text)

    packages = [ROOT / "rtl" / "vfe_pkg.sv", ROOT / "rtl" / "vfe_feature_pkg.sv"]
    models = [HERE / "models.sv"]
    reset_files = [ROOT / "rtl" / "vfe_sync.sv", ROOT / "rtl" / "vfe_reset_sync.sv",
                   ROOT / "tb" / "cells" / "AO22x1_ASAP7_75t_L.sv", ROOT / "tb" / "cells" / "INVx1_ASAP7_75t_L.sv"]
    line_buffer = packages + models + reset_files + [sources / "vfe_line_buffer.sv"]
    checker = HERE / "line_buffer_reset.sv"
    lines = HERE / "nms_lines.sv"

    # The tile's registers behind clock gates are read, so its gates latch their enables, and the
    # runs step both clock edges.
    tile = packages + [ROOT / "rtl" / "vfe_pairs_pkg.sv", HERE / "clock_gate_latch.sv"] + \
        [ROOT / "rtl" / name for name in ("vfe_clock_gate.sv", "vfe_corner.sv", "vfe_descriptor.sv",
                                          "vfe_popcount.sv", "vfe_window.sv")]
    second_index = [sources / "vfe_tile_second_index.sv", HERE / "tile_second_index.sv"]

    # name, top, files, parameters, depth, engine, expected result, both clock edges
    jobs = [
        ("line_buffer_reset", "line_buffer_reset",
         line_buffer + [sources / "vfe_line_buffer_mutant.sv", checker], {}, 12, "smtbmc yices", "PASS"),
        ("line_buffer_reset_one_cycle", "line_buffer_reset",
         line_buffer + [sources / "vfe_line_buffer_mutant.sv", checker], {"RESET_CYCLES": 1}, 12, "smtbmc yices", "FAIL"),
        ("line_buffer_reset_column", "line_buffer_reset",
         line_buffer + [sources / "vfe_line_buffer_mutant_column.sv", checker], {}, 12, "smtbmc yices", "FAIL"),
        ("nms_lines", "nms_lines",
         packages + models + [sources / "vfe_nms.sv", lines], {}, 12, "smtbmc yices", "PASS"),
        ("nms_lines_late_row", "nms_lines",
         packages + models + [sources / "vfe_nms_late_row.sv", lines], {}, 12, "smtbmc yices", "FAIL"),
        ("nms_lines_resume", "nms_lines",
         packages + models + [sources / "vfe_nms.sv", lines], {"FRESH_ROWS": 0}, 12, "smtbmc yices", "FAIL"),
    ]
    jobs = [job + (False,) for job in jobs]
    jobs += [
        ("tile_second_index", "tile_second_index",
         tile + [sources / "vfe_hamming_second_index.sv"] + second_index, {}, 6, "smtbmc yices", "PASS", True),
        ("tile_second_index_test_mode", "tile_second_index",
         tile + [sources / "vfe_hamming_second_index.sv"] + second_index,
         {"FUNCTIONAL": 0, "CHECK_REGISTER": 0}, 12, "smtbmc yices", "FAIL", True),
        ("tile_second_index_ungated", "tile_second_index",
         tile + [sources / "vfe_hamming_second_index_ungated.sv"] + second_index,
         {"CHECK_REGISTER": 0}, 12, "smtbmc yices", "FAIL", True),
    ]

    failures = 0
    for name, top, files, parameters, depth, engine, expected, multiclock in jobs:
        if args.only and args.only not in name:
            continue
        job = build / f"{name}.sby"
        # A change that must fail is searched for a trace from reset, not for an induction step
        mode = "prove" if expected == "PASS" else "bmc"
        job.write_text(sby_job(top, files, parameters, depth, mode, engine, multiclock))
        print(f"formal: {name}, expecting {expected}", flush=True)
        result = subprocess.run(["sby", "-f", str(job)], cwd=build, capture_output=True, text=True)
        (build / f"{name}.log").write_text(result.stdout + result.stderr)
        status = (build / name / "status")
        outcome = status.read_text().split()[0] if status.exists() else "ERROR"
        summary = [line for line in result.stdout.splitlines() if "summary:" in line or "DONE" in line]
        for line in summary[-4:]:
            print(f"  {line.strip()}")
        if outcome != expected:
            print(f"formal: {name} gave {outcome}, not {expected}")
            failures += 1

    print(f"formal: {failures} unexpected results")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
