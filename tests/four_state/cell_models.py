#!/usr/bin/env python3
"""Standard cell models for gate-level runs."""

import os
import pathlib
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT"}
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*(\w+?)_ASAP7_75t_\w+\s*\)", re.MULTILINE)
LIBERTY_FF = re.compile(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}")
LIBERTY_PIN = re.compile(r"\bpin\s*\(\s*(\w+)\s*\)")
LIBERTY_FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"")
MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.MULTILINE)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)


def kit_folder():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform:
        if "FLOW_HOME" not in os.environ:
            raise SystemExit("cell models: set PLATFORM_DIR or FLOW_HOME to find the PDK")
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    return pathlib.Path(platform) / "verilog" / "stdcell"


def kit_files():
    """The PDK's RVT models, with the empty physical cells, in a fixed order."""
    folder = kit_folder()
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v")) + [folder / "empty.v"]
    missing = [str(path) for path in files if not path.exists()]
    if missing or len(files) < 6:
        raise SystemExit(f"cell models: PDK models missing in {folder}: {missing or 'no RVT files'}")
    return files


def read_cells(files):
    """Map each RVT cell name (without suffix) to its port list and directions."""
    cells = {}
    for path in files:
        text = path.read_text()
        for match in MODULE.finditer(text):
            name = match.group(1)
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            body = text[match.end():text.index("endmodule", match.end())]
            directions = {}
            for declaration in DIRECTION.finditer(body):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            cells[name] = [(port, directions[port]) for port in ports]
    return cells


def liberty_expression(text):
    return re.sub(r"\s*\+\s*", " | ", re.sub(r"\s*\*\s*", " & ", text.strip()))


def read_flops(flavour):
    """Edge-triggered flip-flops without set or reset, from the PDK's Liberty of one flavour."""
    folder = kit_folder().parents[1] / "lib" / "NLDM"
    libraries = sorted(folder.glob(f"asap7sc7p5t_SEQ_{flavour}_SS_nldm_*.lib"))
    if not libraries:
        raise SystemExit(f"cell models: no sequential Liberty of {flavour} in {folder}")
    text = libraries[0].read_text()
    starts = [(match.start(), match.group(1)) for match in LIBERTY_CELL.finditer(text)] + [(len(text), None)]
    flops = {}
    for (start, name), (end, _) in zip(starts, starts[1:]):
        body = text[start:end]
        ff = LIBERTY_FF.search(body)
        if not ff or re.search(r"\b(clear|preset)\s*:", ff.group(3)):
            continue
        settings = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", ff.group(3)))
        if settings.get("clocked_on") not in ("CLK", "!CLK"):
            continue
        pins = {}
        for pin in LIBERTY_PIN.finditer(body):
            following = LIBERTY_PIN.search(body, pin.end())
            function = LIBERTY_FUNCTION.search(body, pin.end(), following.start() if following else len(body))
            if function:
                pins[pin.group(1)] = function.group(1)
        flops[name] = (ff.group(1), ff.group(2), settings, pins)
    return flops


def flop_model(name, flavour, ports, flop):
    state, inverse, settings, functions = flop
    edge = "negedge" if settings["clocked_on"].startswith("!") else "posedge"
    names = ", ".join(port for port, _ in ports)
    lines = [f"module {name}_ASAP7_75t_{flavour} ({names});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    lines.append(f"  reg {state};")
    lines.append(f"  wire {inverse} = !{state};")
    lines.append(f"  always @({edge} CLK) {state} <= {liberty_expression(settings['next_state'])};")
    for port, function in functions.items():
        lines.append(f"  assign {port} = {liberty_expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def wrapper(name, flavour, ports):
    names = ", ".join(port for port, _ in ports)
    lines = [f"module {name}_ASAP7_75t_{flavour} ({names});"]
    for port, direction in ports:
        lines.append(f"  {direction} {port};")
    if ports:
        connections = ", ".join(f".{port}({port})" for port, _ in ports)
        lines.append(f"  {name}_ASAP7_75t_R u_cell ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(build, liberty_flops=False):
    """Write the flavour wrappers and return every file the netlist runs need."""
    # The PDK models only the RVT cells, so each LVT and SLVT cell gets a wrapper
    # around its RVT twin. The PDK's files are read where they lie.
    build = pathlib.Path(build)
    build.mkdir(parents=True, exist_ok=True)
    files = kit_files()
    cells = read_cells(files)

    # Map each flavour onto the RVT model, or build its flip-flops from Liberty
    text = ["// Generated by tests/four_state/cell_models.py. Do not edit.", "`timescale 1ns/10ps", ""]
    built = 0
    for flavour, threshold in FLAVOURS.items():
        flops = read_flops(threshold) if liberty_flops else {}
        for name in sorted(cells):
            if name in flops:
                text.append(flop_model(name, flavour, cells[name], flops[name]))
                built += 1
            else:
                text.append(wrapper(name, flavour, cells[name]))
            text.append("")
    target = build / "cell_flavours.v"
    target.write_text("\n".join(text))
    print(f"cell models: {len(cells)} RVT cells mapped to {', '.join(FLAVOURS)} in {target}"
          f"{f', {built} flip-flops from Liberty' if built else ''}", flush=True)
    return [str(path) for path in files] + [str(target)]


if __name__ == "__main__":
    print("\n".join(write_models(sys.argv[1], "--liberty-flops" in sys.argv)))
