#!/usr/bin/env python3
"""Hold-repair cells by the paths they serve, with their area, power and clock skew."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

# A cell whose end pins fall in several classes is counted in the first of them.
CLASSES = (
    ("scan_in", "scan-in pins"),
    ("port", "port registers"),
    ("internal", "internal paths"),
    ("gate", "clock-gate enables"),
    ("macro", "SRAM pins"),
    ("tile", "tile input pins"),
    ("scan_enable", "scan enable pins"),
    ("output", "output ports"),
)
SETUP_CRITICAL_PS = 60.0


class BadInput(Exception):
    pass


def read_tsv(path):
    if not path.is_file():
        raise BadInput(f"{path} does not exist")
    with path.open() as file:
        return list(csv.DictReader(file, delimiter="\t"))


def end_class(row, path):
    master, term = row["load_master"], row["load_term"]
    if master == "port":
        return "output"
    if master == "vfe_tile":
        return "tile"
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if master.startswith("ICG") and term in ("ENA", "SE"):
        return "gate"
    if master.startswith("SDFH") and term == "SI":
        return "scan_in"
    if master.startswith("SDFH") and term == "SE":
        return "scan_enable"
    if master.startswith(("SDFH", "DFF")) and term == "D":
        if path is None:
            raise BadInput(f"{row['load_pin']} has no hold path, so its launch is unknown")
        if path["start_master"] in ("port", "vfe_tile") or path["block_output"] != "-":
            return "port"
        return "internal"
    raise BadInput(f"{row['cell']} reaches {row['load_pin']} ({master} {term}), which no class takes")


def measure(folder, signoff):
    print(f"hold_classes: {folder.name} from {folder} and {signoff}")
    cells = read_tsv(folder / "cells.tsv")
    paths = {row["end_pin"]: row for row in read_tsv(folder / "paths_FF.tsv")}
    setup = {row["cell"]: row for row in read_tsv(folder / "setup_SS.tsv")}
    power = {row["instance"]: row for row in read_tsv(signoff / "power" / "instances.tsv")}

    # Sort each cell's end pins and place the cell in its first class.
    loads = {}
    for row in cells:
        if row["load_pin"] == "-":
            raise BadInput(f"{row['cell']} reaches no end pin")
        entry = loads.setdefault(row["cell"], {"area": float(row["area_um2"]), "pins": {}})
        entry["pins"][row["load_pin"]] = end_class(row, paths.get(row["load_pin"]))

    held = {name for name in power if name.startswith("hold")}
    if held != set(loads):
        raise BadInput(f"{len(held)} hold cells in the power run, {len(loads)} in the layout, "
                       f"{len(held ^ set(loads))} named in one only")
    if set(setup) != set(loads):
        raise BadInput(f"the setup table of {folder.name} names other cells than the layout")

    total_w = sum(float(row["total_w"]) for row in power.values())
    order = [key for key, _ in CLASSES]
    table = {key: {"cells": 0, "mixed": 0, "area": 0.0, "leakage": 0.0, "dynamic": 0.0, "pins": set()} for key in order}
    for name, entry in loads.items():
        kinds = set(entry["pins"].values())
        key = min(kinds, key=order.index)
        slot = table[key]
        slot["cells"] += 1
        slot["mixed"] += len(kinds) > 1
        slot["area"] += entry["area"]
        slot["leakage"] += float(power[name]["leakage_w"])
        slot["dynamic"] += float(power[name]["internal_w"]) + float(power[name]["switching_w"])
        slot["pins"].update(pin for pin, kind in entry["pins"].items() if kind == key)

    # Skew of each class's hold paths at FF, where a register or macro launches them.
    for slot in table.values():
        skews = []
        for pin in slot["pins"]:
            path = paths.get(pin)
            if path and path["start_master"] != "port":
                skews.append(float(path["capture_ps"]) - float(path["launch_ps"]))
        slot["skews"] = skews

    # Scan links whose two flops hang on one clock leaf.
    links = [paths[pin] for pin in table["scan_in"]["pins"] if pin in paths and paths[pin]["start_master"].startswith("SDFH")]
    same_leaf = sum(path["launch_leaf"] == path["capture_leaf"] != "-" for path in links)

    # Hold cells on nets that also carry setup-critical paths at SS.
    critical = [row for row in setup.values() if float(row["setup_slack_ps"]) < SETUP_CRITICAL_PS]
    nets = {}
    for row in critical:
        nets[row["root_net"]] = nets.get(row["root_net"], 0) + 1

    return {"table": table, "total_w": total_w, "links": len(links), "same_leaf": same_leaf,
            "critical": len(critical), "critical_nets": sorted(nets.items(), key=lambda item: -item[1])}


def skew_text(skews):
    if not skews:
        return "-"
    return f"{statistics.median(skews):.1f} ({min(skews):.1f} to {max(skews):.1f})"


def rst_table(level, result):
    header = ("Class", "Cells", "Mixed", "Area (um2)", "Leakage (uW)", "Int.+sw. (uW)", "Share of level (%)",
              "End pins", "FF skew, median (range) (ps)")
    rows = []
    sums = [0, 0, 0.0, 0.0, 0.0, 0]
    for key, title in CLASSES:
        slot = result["table"][key]
        if not slot["cells"] and key in ("tile", "scan_enable", "output") and level == "vfe_tile":
            continue
        power_w = slot["leakage"] + slot["dynamic"]
        rows.append((title, str(slot["cells"]), str(slot["mixed"]), f"{slot['area']:.2f}", f"{slot['leakage'] * 1e6:.2f}",
                     f"{slot['dynamic'] * 1e6:.1f}", f"{100 * power_w / result['total_w']:.2f}", str(len(slot["pins"])),
                     skew_text(slot["skews"])))
        for index, value in enumerate((slot["cells"], slot["mixed"], slot["area"], slot["leakage"], slot["dynamic"], len(slot["pins"]))):
            sums[index] += value
    rows.append(("total", str(sums[0]), str(sums[1]), f"{sums[2]:.2f}", f"{sums[3] * 1e6:.2f}", f"{sums[4] * 1e6:.1f}",
                 f"{100 * (sums[3] + sums[4]) / result['total_w']:.2f}", str(sums[5]), ""))
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the layout sessions' tables, one subfolder a level")
    parser.add_argument("levels", nargs="+", help="LEVEL=SIGNOFF_FOLDER")
    args = parser.parse_args()

    text = []
    try:
        for entry in args.levels:
            level, _, signoff = entry.partition("=")
            result = measure(args.folder / level, Path(signoff))
            table = rst_table(level, result)
            print(table)
            text += [level, "", table, ""]
            notes = [f"{level}: level power {result['total_w'] * 1e3:.3f} mW on match_peak",
                     f"{level}: {result['same_leaf']} of {result['links']} scan links with hold cells launch and capture on one clock leaf",
                     f"{level}: {result['critical']} hold cells on nets with SS setup slack under {SETUP_CRITICAL_PS:.0f} ps"]
            notes += [f"{level}:   {count} on {net}" for net, count in result["critical_nets"][:5]]
            print("\n".join(notes))
            text += notes + [""]
    except BadInput as error:
        print(f"hold_classes: FAIL {error}", file=sys.stderr)
        return 1
    (args.folder / "hold_classes.rst").write_text("\n".join(text))
    print(f"hold_classes: table in {args.folder / 'hold_classes.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
