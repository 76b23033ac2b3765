#!/usr/bin/env python3
"""Setup endpoints of a level sorted into path classes, with the worst path of each."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import Missing, block_instances, kit_libraries, need  # noqa: E402

CLASSES = {
    "tile_internal": "tile internal",
    "top_internal": "top internal",
    "nms_merger": "suppression and merger",
    "sram": "SRAM address and read",
    "into_tiles": "into the tiles",
    "out_of_tiles": "out of the tiles",
    "ports": "ports",
}
HOLD_CELL = re.compile(r"^HB[1-4]xp67_")
SHOWN_LAUNCHES = 8


def say(text):
    print(f"path_classes: {text}", flush=True)


def level_files(run, netlist, spef, corner, what):
    """A level's netlist and parasitics: given files, or a sign-off run's layout/final.v and parasitics/CORNER.spef."""
    if netlist or spef:
        if not (netlist and spef):
            raise Missing(f"name both the netlist and the parasitics of {what}, or its sign-off run")
        return need(netlist, f"the {what} netlist"), need(spef.replace("{corner}", corner), f"the {what} parasitics")
    if not run:
        raise Missing(f"name the {what} sign-off run, or its --netlist and --spef")
    if not Path(run).is_dir():
        raise Missing(f"the {what} sign-off run {run} does not exist")
    return (need(Path(run) / "layout" / "final.v", f"the {what} netlist"),
            need(Path(run) / "parasitics" / f"{corner}.spef", f"the {what} parasitics"))


def run_session(arguments, environment, log):
    """Run the timer, echoing its progress lines, and return its exit code."""
    command = [arguments.timer, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", str(arguments.script)]
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            out.write(line)
            if line.startswith("path_classes:"):
                print(line, end="", flush=True)
        return process.wait()


def path_details(check):
    """Logic depth, wire share and the cells of note on one path of the timer's JSON report."""
    points = check["source_path"]
    if len(points) < 2:
        raise Missing(f"the path to {check.get('endpoint')} has fewer than two points")
    launch = points[0]["instance"]
    capture = points[-1]["instance"]
    cells = []
    for point in points[1:-1]:
        name = point["instance"]
        if name and name not in (launch, capture) and (not cells or cells[-1][0] != name):
            cells.append((name, point["cell"]))
    clock = check.get("source_clock_path") or []
    start = clock[-1]["arrival"] if launch and clock and clock[-1]["instance"] == launch else points[0]["arrival"]
    total = points[-1]["arrival"] - start
    wire = sum(after["arrival"] - before["arrival"] for before, after in zip(points, points[1:])
               if "capacitance" not in after and after["instance"] != before["instance"])
    hold = [name for name, cell in cells if HOLD_CELL.match(cell) or name.rsplit("/", 1)[-1].startswith("hold")]
    hold_delay = sum(after["arrival"] - before["arrival"] for before, after in zip(points, points[1:])
                     if after["instance"] == before["instance"] and after["instance"] in hold)
    fast = [name for name, cell in cells if cell.endswith("_SL")]
    return {
        "start": check["startpoint"], "end": check["endpoint"], "slack_ps": check["slack"] * 1e12,
        "depth": len(cells), "delay_ps": total * 1e12, "wire_ps": wire * 1e12,
        "wire_share": wire / total if total > 0 else 0.0, "hold_cells": len(hold), "hold_ps": hold_delay * 1e12, "slvt_cells": len(fast),
    }


def tolerance(slack):
    """The JSON report carries four significant digits."""
    return 0.01 + abs(slack) * 5e-4


def read_json(path):
    try:
        return json.loads(path.read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise Missing(f"cannot parse {path}: {error}")


def def_places(path, names):
    """x and y in um of the named instances in a DEF."""
    wanted = {name.replace("[", r"\[").replace("]", r"\]"): name for name in names}
    wanted.update({name: name for name in names})
    places, scale, inside = {}, 1000.0, False
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.startswith("-"):
                fields = line.split()
                if fields[1] in wanted:
                    found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                    if found:
                        places[wanted[fields[1]]] = (int(found[1]) / scale, int(found[2]) / scale)
    return places


def summarise(arguments, reports):
    """Per class: the worst slack, the counts under 0 and under the margin, and the worst path."""
    if not (reports / "done").is_file():
        raise Missing(f"the session left no {reports / 'done'}")
    worst, total, rows = None, None, {}
    for line in (reports / "endpoints.tsv").read_text().splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "worst" and len(fields) == 3:
                worst, total = float(fields[1]), float(fields[2])
            elif fields[0] == "end" and len(fields) == 5:
                rows.setdefault(fields[1], []).append((float(fields[2]), fields[4]))
            else:
                raise ValueError(line)
        except ValueError as error:
            raise Missing(f"cannot parse {reports / 'endpoints.tsv'}: {error}")
    if worst is None or not rows:
        raise Missing(f"{reports / 'endpoints.tsv'} holds no worst slack or no endpoint")
    unknown = set(rows) - set(CLASSES)
    if unknown:
        raise Missing(f"unknown classes {', '.join(sorted(unknown))} in {reports / 'endpoints.tsv'}")

    # Match each class's worst path to its JSON report by endpoint and slack.
    checks = read_json(reports / "class_worst.json")
    classes = {}
    for name, ends in rows.items():
        least, end = min(ends)
        slacks = [slack for slack, _ in ends]
        found = [check for check in checks if check["endpoint"] == end and abs(check["slack"] * 1e12 - least) <= tolerance(least)]
        if not found:
            raise Missing(f"no path in {reports / 'class_worst.json'} ends at {end} with the {name} worst slack {least:.2f} ps")
        classes[name] = {"worst_ps": least, "below_zero": sum(value < 0 for value in slacks),
                         "below_margin": sum(value < arguments.margin for value in slacks), "endpoints": len(slacks),
                         "path": path_details(found[0])}
    if abs(min(item["worst_ps"] for item in classes.values()) - worst) > 0.01:
        raise Missing(f"the classes' worst slack differs from the session's worst {worst:.2f} ps")

    # SRAM address and enable pins, with where their launching registers sit.
    sram = None
    control = reports / "sram_control.tsv"
    lines = control.read_text().splitlines() if control.is_file() else []
    if lines:
        ends = []
        for line in lines:
            fields = line.split("\t")
            if len(fields) != 4 or fields[0] != "end":
                raise Missing(f"cannot parse {control}: {line}")
            ends.append((float(fields[1]), fields[2], fields[3]))
        ends.sort()
        launches = {}
        for slack, start, _ in ends:
            launches.setdefault(start.rsplit("/", 1)[0], slack)
        places = {}
        macro = ends[0][2].rsplit("/", 1)[0]
        layout = arguments.def_file
        if layout and Path(layout).is_file():
            places = def_places(layout, list(launches) + [macro])
        sram = {"worst_ps": ends[0][0], "endpoints": len(ends), "below_zero": sum(end[0] < 0 for end in ends),
                "below_margin": sum(end[0] < arguments.margin for end in ends),
                "path": path_details(read_json(reports / "sram_worst.json")[0]),
                "macro": {"instance": macro, "xy_um": places.get(macro)},
                "launches": [{"instance": name, "worst_ps": slack, "xy_um": places.get(name)} for name, slack in launches.items()],
                "def": str(layout) if places else None}
    return {"worst_ps": worst, "tns_ps": total, "classes": classes, "sram_control": sram}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the reports")
    parser.add_argument("--level", choices=("tile", "top", "flat"), required=True,
                        help="the tile alone, the top with the tiles' models, or the top with the tiles' netlists")
    parser.add_argument("--run", type=Path, help="the level's sign-off run, for layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--netlist", type=Path, help="the level's netlist, in place of the run's")
    parser.add_argument("--spef", help="the level's parasitics, in place of the run's; {corner} stands for the corner")
    parser.add_argument("--top", help="the level's module (vfe_tile or vfe_top by the level)")
    parser.add_argument("--block", default="vfe_tile", help="the tiles' module")
    parser.add_argument("--tile-run", type=Path, help="the tiles' sign-off run, for flat timing")
    parser.add_argument("--tile-netlist", type=Path)
    parser.add_argument("--tile-spef", help="{corner} stands for the corner")
    parser.add_argument("--tile-lib", help="the tiles' Liberty model for the top alone; {corner} stands for the corner")
    parser.add_argument("--sdc", type=Path, help="the level's functional constraints")
    parser.add_argument("--def", dest="def_file", type=Path, help="the level's DEF, for where the SRAM control registers sit")
    parser.add_argument("--report", type=Path, help="a sign-off report.json to compare the worst slack with")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--margin", type=float, default=60.0, help="the second count's bound, ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--script", type=Path, default=Path(__file__).resolve().parent / "path_classes.tcl")
    arguments = parser.parse_args()
    top = arguments.top or ("vfe_tile" if arguments.level == "tile" else "vfe_top")
    reports = arguments.out / arguments.level / arguments.corner
    reports.mkdir(parents=True, exist_ok=True)

    try:
        # Gather the inputs.
        grade = os.environ.get("VFE_GRADE")
        if not grade:
            raise Missing("VFE_GRADE is not set; the constraints read constraints/grade_$VFE_GRADE.tcl")
        need(f"constraints/grade_{grade}.tcl", "the grade's figures (run from the repository root)")
        sdc = need(arguments.sdc or f"constraints/{top}_func.sdc", "the constraints")
        need(arguments.script, "the timing script")
        netlist, spef = level_files(arguments.run, arguments.netlist, arguments.spef, arguments.corner, top)
        if arguments.def_file is None and arguments.run and (arguments.run / "layout" / "final.def").is_file():
            arguments.def_file = arguments.run / "layout" / "final.def"
        if arguments.report is None and arguments.run and (arguments.run / "report.json").is_file():
            arguments.report = arguments.run / "report.json"
        netlists, block_spefs, models = [netlist], [], []
        if arguments.level == "flat":
            tile_netlist, tile_spef = level_files(arguments.tile_run, arguments.tile_netlist, arguments.tile_spef,
                                                  arguments.corner, "tile")
            if not re.search(rf"^module {re.escape(arguments.block)}\b", tile_netlist.read_text(), re.M):
                raise Missing(f"{tile_netlist} defines no module {arguments.block}")
            netlists.insert(0, tile_netlist)
            for instance in block_instances(netlist, arguments.block):
                block_spefs += [instance, str(tile_spef)]
        elif arguments.level == "top":
            if not arguments.tile_lib:
                raise Missing("the top alone needs the tiles' Liberty model (--tile-lib)")
            models.append(need(arguments.tile_lib.replace("{corner}", arguments.corner), "the tiles' Liberty model"))
        flavours, macros, libraries = kit_libraries(netlists, arguments.corner)
        say(f"{arguments.level} {arguments.corner}: {top} from {netlist} and {spef}, grade {grade}, "
            f"{', '.join(flavours)} cells, macros {', '.join(macros) or 'none'}"
            + (f", {len(block_spefs) // 2} tiles as netlists" if block_spefs else "")
            + (f", tiles as {models[0]}" if models else ""))

        # Time the corner in a session of its own.
        environment = os.environ | {
            "CLASS_LEVEL": arguments.level, "CLASS_CORNER": arguments.corner, "CLASS_REPORTS": str(reports),
            "CLASS_MARGIN": str(arguments.margin), "CLASS_BLOCK": arguments.block, "CLASS_TOP": top,
            "CLASS_LIBS": " ".join(map(str, libraries + models)), "CLASS_NETLISTS": " ".join(map(str, netlists)),
            "CLASS_SPEF": str(spef), "CLASS_BLOCK_SPEFS": " ".join(block_spefs), "CLASS_SDC": str(sdc),
        }
        log = arguments.out / arguments.level / f"{arguments.corner}.log"
        code = run_session(arguments, environment, log)
        if code:
            tail = log.read_text().splitlines()[-10:]
            raise Missing(f"the timer stopped (exit {code}), log {log}:\n  " + "\n  ".join(tail))
        summary = summarise(arguments, reports)
    except Missing as error:
        say(f"FAIL: {error}")
        sys.exit(1)

    # Write the summary and print the classes.
    summary |= {"level": arguments.level, "corner": arguments.corner, "grade": grade, "margin_ps": arguments.margin}
    (reports / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    compared = ""
    if arguments.report and arguments.report.is_file():
        signed = json.loads(arguments.report.read_text()).get("figures", {}).get(f"setup_slack_func_{arguments.corner}_ns")
        if signed is not None:
            compared = f", sign-off {signed * 1000:.2f} ps (at its own period)"
    say(f"{arguments.level} {arguments.corner} grade {grade}: worst setup {summary['worst_ps']:.2f} ps, "
        f"TNS {summary['tns_ps']:.2f} ps{compared}")
    say(f"{'class':24} {'worst ps':>9} {'<0':>6} {f'<{arguments.margin:g}':>6} {'depth':>5} {'wire':>5} {'hold':>4} "
        f"{'SLVT':>4}  worst path")
    ordered = sorted(summary["classes"].items(), key=lambda item: item[1]["worst_ps"])
    for name, item in ordered:
        path = item["path"]
        say(f"{CLASSES[name]:24} {item['worst_ps']:9.2f} {item['below_zero']:6d} {item['below_margin']:6d} "
            f"{path['depth']:5d} {path['wire_share']:5.1%} {path['hold_cells']:4d} {path['slvt_cells']:4d}  "
            f"{path['start']} to {path['end']}")
    sram = summary["sram_control"]
    if sram:
        path = sram["path"]
        say(f"SRAM address and enable pins: {sram['endpoints']} endpoints, worst {sram['worst_ps']:.2f} ps, "
            f"{sram['below_zero']} below 0, {sram['below_margin']} below {arguments.margin:g} ps, depth {path['depth']}, "
            f"wire {path['wire_share']:.0%}, {path['start']} to {path['end']}")
        for role, item in [("worst macro", sram["macro"])] + [("launched by", launch) for launch in sram["launches"][:SHOWN_LAUNCHES]]:
            place = "not in the DEF" if item["xy_um"] is None else "at ({:.2f}, {:.2f}) um".format(*item["xy_um"])
            worst = f", worst {item['worst_ps']:.2f} ps" if "worst_ps" in item else ""
            say(f"  {role} {item['instance']} {place}{worst}")
    say(f"summary in {reports / 'summary.json'}")


if __name__ == "__main__":
    main()
