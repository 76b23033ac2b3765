#!/usr/bin/env python3
"""Flat timing of a level with its blocks' netlists and parasitics."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
MACROS = re.compile(r"^\s*(fake\w+)\s+\S+\s*\(", re.M)
AGREE_PS = 1.0


class Missing(Exception):
    pass


def need(path, what):
    if not Path(path).is_file():
        raise Missing(f"{what} {path} does not exist")
    return Path(path)


def kit_libraries(netlists, corner):
    """The kit's libraries of every flavour that the netlists use, and the macros' last."""
    platform = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    folder = platform / "lib" / "NLDM"
    text = "".join(path.read_text() for path in netlists)
    used = sorted({suffix for suffix in re.findall(r"_ASAP7_75t_(SL|L|R)\b", text)})
    if not used:
        raise Missing("the netlists use no ASAP7 cell")
    libraries = []
    for suffix in used:
        for group in GROUPS:
            found = sorted(folder.glob(f"asap7sc7p5t_{group}_{FLAVOURS[suffix]}_{corner}_nldm_2*.lib*"))
            if not found:
                raise Missing(f"no {group} {FLAVOURS[suffix]} library for {corner} in {folder}")
            libraries.append(found[0])
    macros = sorted(set(MACROS.findall(text)))
    libraries += [need(folder / f"{macro}.lib", "the macro library") for macro in macros]
    return [FLAVOURS[suffix] for suffix in used], macros, libraries


def block_instances(netlist, module):
    instances = re.findall(rf"^\s*{re.escape(module)}\s+(\S+)\s*\(", netlist.read_text(), re.M)
    if not instances:
        raise Missing(f"{netlist} places no {module}")
    return instances


def signoff_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        return {}
    return json.loads(path.read_text()).get("figures", {})


def run_corner(corner, arguments, top, netlists, blocks, sdc, out):
    flavours, macros, libraries = kit_libraries(netlists, corner)
    block_spefs = []
    for instance, folder in blocks:
        block_spefs += [instance, str(need(folder / "parasitics" / f"{corner}.spef", "the block's parasitics"))]
    reports = out / corner
    environment = os.environ | {
        "FLAT_CORNER": corner,
        "FLAT_TOP": top,
        "FLAT_REPORTS": str(reports),
        "FLAT_LIBS": " ".join(map(str, libraries)),
        "FLAT_NETLISTS": " ".join(map(str, netlists)),
        "FLAT_SPEF": str(need(arguments.spef.replace("{corner}", corner), "the parasitics")),
        "FLAT_BLOCK_SPEFS": " ".join(block_spefs),
        "FLAT_SDC": str(sdc),
    }
    print(f"flat_timing: {corner}: {', '.join(flavours)} cells, macros {', '.join(macros) or 'none'}; log {out / corner}.log")
    with open(out / f"{corner}.log", "w") as log:
        finished = subprocess.run([arguments.timer, "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                                   str(arguments.script)], env=environment, stdout=log, stderr=subprocess.STDOUT)
    summary = reports / "summary.tsv"
    if finished.returncode or not summary.is_file():
        tail = (out / f"{corner}.log").read_text().splitlines()[-15:]
        raise Missing(f"the timer stopped at {corner} (exit {finished.returncode}):\n  " + "\n  ".join(tail))
    return summary


def group_of(start, end, level):
    """Paths by where they start and end: a port, the level's own cells or a block instance."""
    start, end = (level if place == "top" else place for place in (start, end))
    outside = ("port", level)
    if start == end and start not in outside:
        return "inside a block"
    if start not in outside and end not in outside:
        return "block to another block"
    if end not in outside:
        return f"{start} into a block"
    if start not in outside:
        return f"block out to {end}"
    return f"{start} to {end}"


def read_summary(path, level):
    totals, groups = {}, defaultdict(lambda: {"setup": [], "hold": []})
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "total" and len(fields) == 4:
            totals[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "path" and len(fields) == 7:
            check, start, end, slack = fields[1], fields[2], fields[3], float(fields[4])
            groups[group_of(start, end, level)][check].append((slack, fields[5], fields[6]))
    if set(totals) != {"setup", "hold"}:
        raise Missing(f"{path} lacks the worst setup and hold slack")
    return totals, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the reports")
    parser.add_argument("level", type=Path, help="the level's sign-off out folder")
    parser.add_argument("--netlist", type=Path, help="the level's netlist, if not the sign-off's")
    parser.add_argument("--spef", help="the level's parasitics, if not the sign-off's; {corner} stands for the corner")
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=FOLDER", help="a block and its sign-off out folder")
    parser.add_argument("--sdc", type=Path, required=True)
    parser.add_argument("--alone", type=Path, help="this script's out folder of the block timed by itself, to compare paths inside it")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--threads", type=int, default=2, help="threads of each corner's timer; corners run side by side")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--script", type=Path, default=Path(__file__).resolve().parent.parent / "flow" / "flat_timing.tcl")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    try:
        # Gather every level's netlist and parasitics.
        netlist = need(arguments.netlist or arguments.level / "layout" / "final.v", "the netlist")
        arguments.spef = arguments.spef or str(arguments.level / "parasitics" / "{corner}.spef")
        need(arguments.sdc, "the constraints")
        need(arguments.script, "the timing script")
        netlists, blocks = [], []
        for given in arguments.block:
            module, _, folder = given.partition("=")
            folder = Path(folder)
            block_netlist = need(folder / "layout" / "final.v", f"the {module} netlist")
            if not re.search(rf"^module {re.escape(module)}\b", block_netlist.read_text(), re.M):
                raise Missing(f"{block_netlist} defines no module {module}")
            netlists.append(block_netlist)
            blocks += [(instance, folder) for instance in block_instances(netlist, module)]
        netlists.append(netlist)
        print(f"flat_timing: {arguments.top} from {netlist} and {arguments.spef}, {len(blocks)} block instances"
              + (f" ({', '.join(instance for instance, _ in blocks)})" if blocks else ""))

        # Time each corner in a session of its own.
        with ThreadPoolExecutor(len(arguments.corners)) as pool:
            jobs = {corner: pool.submit(run_corner, corner, arguments, arguments.top, netlists, blocks, arguments.sdc,
                                        arguments.out) for corner in arguments.corners}
            summaries = {corner: job.result() for corner, job in jobs.items()}
    except Missing as error:
        print(f"flat_timing: FAIL: {error}")
        sys.exit(1)

    # Report each corner against the level's own sign-off.
    figures = signoff_figures(arguments.level)
    failed = []
    for corner, path in summaries.items():
        totals, groups = read_summary(path, arguments.top)
        for check in ("setup", "hold"):
            worst, total = totals[check]
            signed = figures.get(f"{check}_slack_func_{corner}_ns")
            compared = ""
            if signed is not None:
                difference = worst - signed * 1000
                compared = f", sign-off {signed * 1000:.2f} ps, flat minus sign-off {difference:+.2f} ps"
                if not blocks and abs(difference) > AGREE_PS:
                    failed.append(f"{corner} {check} differs from the sign-off's by {difference:+.2f} ps")
            elif not blocks:
                failed.append(f"{arguments.level}/report.json has no {check}_slack_func_{corner}_ns to compare")
            print(f"flat_timing: {corner} {check}: WNS {worst:.2f} ps, TNS {total:.2f} ps{compared}")
            if worst < 0:
                failed.append(f"{corner} {check} misses by {-worst:.2f} ps")
        for name in sorted(groups):
            for check in ("setup", "hold"):
                paths = groups[name][check]
                if not paths:
                    continue
                slack, start, end = min(paths)
                negative = [value for value, _, _ in paths if value < 0]
                print(f"flat_timing: {corner} {check} {name}: {len(paths)} endpoints, worst {slack:.2f} ps "
                      f"({start} to {end}), {len(negative)} failing, TNS {sum(negative):.2f} ps")
        alone = arguments.alone / corner / "summary.tsv" if arguments.alone else None
        if alone and alone.is_file() and groups["inside a block"]["hold"]:
            for check in ("setup", "hold"):
                own = min(read_summary(alone, "block")[1]["block to block"][check])[0]
                inside = min(groups["inside a block"][check])[0]
                print(f"flat_timing: {corner} {check} inside a block: flat {inside:.2f} ps, block alone {own:.2f} ps, "
                      f"difference {inside - own:+.2f} ps")
        elif alone:
            failed.append(f"{alone} does not exist or the level has no block, so paths inside a block are not compared")
    print(f"flat_timing: reports in {arguments.out}")
    for fault in failed:
        print(f"flat_timing: {fault}")
    if failed:
        print(f"flat_timing: FAIL, problems: {len(failed)}")
        sys.exit(1)
    print("flat_timing: PASS")


if __name__ == "__main__":
    main()
