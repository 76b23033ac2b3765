#!/usr/bin/env python3
"""Hold-repair cells by the paths they serve, with their area, power and clock skew."""

import argparse
import csv
import json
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


def number(row, column, table):
    text = row.get(column)
    if text == "INF":
        return float("inf")
    try:
        return float(text)
    except (TypeError, ValueError):
        raise BadInput(f"{table}: {row.get('cell') or row.get('end_pin')} has {column} {text!r}, not a number") from None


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
    ahead = {row["cell"]: row for row in read_tsv(folder / "ahead_SS.tsv")}
    through = {row["cell"]: row for row in read_tsv(folder / "through_FF.tsv")}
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
    for name, table in (("setup", setup), ("fan-out", ahead), ("FF hold", through)):
        if set(table) != set(loads):
            raise BadInput(f"the {name} table of {folder.name} names other cells than the layout")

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

    # Hold cells under the setup-critical slack at SS, ahead of a fan-out or a gate rather than on
    # the one path they repair, and the critical ends that have a hold cell of their own.
    ahead_rows = []
    ends_below = {}
    for name in loads:
        row = ahead[name]
        setup_ps = number(row, "setup_slack_ps", "ahead_SS.tsv")
        hold_ps = number(through[name], "hold_slack_ps", "through_FF.tsv")
        if row["on_path"] not in ("0", "1"):
            raise BadInput(f"ahead_SS.tsv: {name} has on_path {row['on_path']!r}")
        if row["on_path"] == "1":
            end_ps = number(row, "path_end_setup_ps", "ahead_SS.tsv")
            if end_ps < SETUP_CRITICAL_PS:
                end = ends_below.setdefault(row["path_end"], {"setup_ps": end_ps, "cells": []})
                end["cells"].append(name)
            continue
        if setup_ps >= SETUP_CRITICAL_PS:
            continue
        if row["setup_end"] == "-" or through[name]["hold_end"] == "-":
            raise BadInput(f"{name} has {setup_ps:.1f} ps of setup but no path end at SS or FF")
        row.update(setup=setup_ps, hold=hold_ps, hold_end=through[name]["hold_end"], root_pin=setup[name]["root_pin"], end_pins=len(loads[name]["pins"]))
        ahead_rows.append(row)
    ends = []
    for pin, end in sorted(ends_below.items(), key=lambda item: item[1]["setup_ps"]):
        if pin not in paths:
            raise BadInput(f"{pin} has a hold cell but no hold path at FF")
        ends.append({"end_pin": pin, "setup_ps": end["setup_ps"], "hold_ps": number(paths[pin], "slack_ps", "paths_FF.tsv"),
                     "cells": sorted(end["cells"])})

    return {"table": table, "total_w": total_w, "links": len(links), "same_leaf": same_leaf,
            "critical": len(critical), "critical_nets": sorted(nets.items(), key=lambda item: -item[1]),
            "ahead": sorted(ahead_rows, key=lambda row: row["setup"]), "ends": ends}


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


def write_lists(folder, result):
    with (folder / "ahead.tsv").open("w") as file:
        file.write("cell\tmaster\tinput_net\troot_pin\troot_net\tfanout\tend_pins\tsetup_ss_ps\thold_ff_ps\thold_end\tsetup_end\n")
        for row in result["ahead"]:
            file.write("\t".join((row["cell"], row["master"], row["input_net"], row["root_pin"], row["root_net"], row["fanout"], str(row["end_pins"]),
                                  f"{row['setup']:.2f}", f"{row['hold']:.2f}", row["hold_end"], row["setup_end"])) + "\n")
    with (folder / "critical_ends.tsv").open("w") as file:
        file.write("end_pin\tsetup_ss_ps\thold_ff_ps\tcells\n")
        for end in result["ends"]:
            file.write(f"{end['end_pin']}\t{end['setup_ps']:.2f}\t{end['hold_ps']:.2f}\t{','.join(end['cells'])}\n")


def ahead_notes(level, result):
    notes = [f"{level}: {len(result['ahead'])} hold cells ahead of a setup-critical fan-out "
             f"(SS setup under {SETUP_CRITICAL_PS:.0f} ps through the cell, not on the one path it repairs)"]
    for row in result["ahead"]:
        notes.append(f"{level}:   {row['cell']} ({row['master']}) on {row['input_net']} from {row['root_pin']} ({row['root_net']}), "
                     f"{row['end_pins']} end pins downstream, setup {row['setup']:.1f} ps at SS to {row['setup_end']}, "
                     f"hold {row['hold']:.1f} ps at FF to {row['hold_end']}")
    notes.append(f"{level}: {len(result['ends'])} ends under {SETUP_CRITICAL_PS:.0f} ps of SS setup with a hold cell on their own path")
    for end in result["ends"]:
        notes.append(f"{level}:   {end['end_pin']}, setup {end['setup_ps']:.1f} ps at SS, hold {end['hold_ps']:.1f} ps at FF, "
                     f"{', '.join(end['cells'])}")
    return notes


def summary(result):
    classes = {key: {"cells": slot["cells"], "mixed": slot["mixed"], "area_um2": round(slot["area"], 3),
                     "leakage_uw": round(slot["leakage"] * 1e6, 3), "dynamic_uw": round(slot["dynamic"] * 1e6, 3),
                     "end_pins": len(slot["pins"])}
               for key, slot in result["table"].items()}
    return {"classes": classes,
            "hold_cells": sum(slot["cells"] for slot in classes.values()),
            "area_um2": round(sum(slot["area_um2"] for slot in classes.values()), 3),
            "level_power_mw": round(result["total_w"] * 1e3, 3),
            "ahead_of_critical_fanout": len(result["ahead"]),
            "ahead_cells": [{"cell": row["cell"], "input_net": row["input_net"], "root_pin": row["root_pin"], "root_net": row["root_net"],
                             "end_pins": row["end_pins"], "setup_ss_ps": round(row["setup"], 2), "hold_ff_ps": round(row["hold"], 2),
                             "hold_end": row["hold_end"], "setup_end": row["setup_end"]} for row in result["ahead"]],
            "critical_ends_with_hold_cell": [{"end_pin": end["end_pin"], "setup_ss_ps": round(end["setup_ps"], 2),
                                              "hold_ff_ps": round(end["hold_ps"], 2), "cells": end["cells"]}
                                             for end in result["ends"]]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the layout sessions' tables, one subfolder a level")
    parser.add_argument("levels", nargs="+", help="LEVEL=SIGNOFF_FOLDER")
    parser.add_argument("--max-ahead", type=int, default=None,
                        help="fail when a level has more hold cells ahead of a setup-critical fan-out")
    args = parser.parse_args()

    text = []
    levels = {}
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
            notes += ahead_notes(level, result)
            print("\n".join(notes))
            text += notes + [""]
            write_lists(args.folder / level, result)
            levels[level] = summary(result)
    except BadInput as error:
        print(f"hold_classes: FAIL {error}", file=sys.stderr)
        return 1

    # Write the table, the summary and the count by level.
    counts = ["level\thold cells\tarea (um2)\thold cells ahead of a setup-critical fan-out\tcritical ends with a hold cell"]
    text += ["Hold cells ahead of a setup-critical fan-out", ""]
    for level, entry in levels.items():
        counts.append(f"{level}\t{entry['hold_cells']}\t{entry['area_um2']:.2f}\t{entry['ahead_of_critical_fanout']}\t"
                      f"{len(entry['critical_ends_with_hold_cell'])}")
        line = f"{level}: {entry['ahead_of_critical_fanout']} hold cells ahead of a setup-critical fan-out"
        print(f"hold_classes: {line}")
        text.append(line)
    (args.folder / "hold_classes.rst").write_text("\n".join(text) + "\n")
    (args.folder / "hold_classes.tsv").write_text("\n".join(counts) + "\n")
    (args.folder / "hold_classes.json").write_text(json.dumps({"setup_critical_ps": SETUP_CRITICAL_PS, "levels": levels}, indent=2) + "\n")
    print(f"hold_classes: table in {args.folder / 'hold_classes.rst'}, summary in hold_classes.tsv and hold_classes.json")

    # Hold the count to the limit, if one is given.
    if args.max_ahead is not None:
        over = [level for level, entry in levels.items() if entry["ahead_of_critical_fanout"] > args.max_ahead]
        if over:
            for level in over:
                print(f"hold_classes: FAIL {level} has {levels[level]['ahead_of_critical_fanout']} hold cells ahead of a "
                      f"setup-critical fan-out, more than {args.max_ahead}", file=sys.stderr)
            return 1
        print(f"hold_classes: every level within {args.max_ahead} hold cells ahead of a setup-critical fan-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
