#!/usr/bin/env python3
"""Static IR drop at 1.25 times peak power, per level and rail, with maps."""

import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

import numpy

SCALE = 1.25
BUDGET_PCT = 3.0
# Each grade's two levels and their shares of the drop, from the specification's limits.
GRADES = ({"vfe_tile": 0.5, "vfe_top": 1.9}, {"vfe_tile_1200": 0.6, "vfe_top_1200": 1.8})
SHARES_PCT = {level: share for grade in GRADES for level, share in grade.items()}
RAILS = ("VDD", "VSS")
MAP_BINS = 90


class Missing(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Missing(message)


def read_report(folder):
    path = folder / "report.json"
    need(path.is_file(), f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    for name in ("power_mw", "ir_drop_pct", "ir_drop_mv", "die_width_um", "die_height_um"):
        need(isinstance(figures.get(name), (int, float)), f"{path} has no figure {name}; run the whole sign-off of this level")
    checks = report.get("checks", {})
    need(checks.get("power", {}).get("status") == "pass", f"{path}: the power check did not pass, so the power is not known")
    need(checks.get("ir", {}).get("status") in ("pass", "fail"), f"{path}: the ir check did not run")
    return report


def workload_of(report):
    """The run, mode and corner that the power was measured on, and its window."""
    items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    match = re.search(r"mW on the run (\S+), mode (\S+), corner (\S+)", items.get("total", ""))
    need(match, "the power check's total does not name its run, mode and corner")
    window = next((note for note in report["checks"]["power"]["notes"] if note.startswith("activity is counted")), "")
    counted = re.search(r"from ([\d.]+) to ([\d.]+) ns", window)
    return {
        "run": match.group(1),
        "mode": match.group(2),
        "corner": match.group(3).rstrip(","),
        "window_ns": [float(counted.group(1)), float(counted.group(2))] if counted else None,
        "notes": [note for note in report["checks"]["power"]["notes"] if note.startswith("each ")],
    }


def die_area(folder):
    path = folder / "layout" / "final.def"
    need(path.is_file(), f"{path} does not exist")
    units = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found and units:
                return [int(value) / units for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise Missing(f"{path} has no UNITS and rectangular DIEAREA ahead of its components")


def supply_volts(folder, rail):
    path = folder / "ir" / f"{rail}.log"
    need(path.is_file(), f"{path} does not exist")
    found = re.search(r"Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", path.read_text())
    need(found, f"{path} states no supply voltage")
    return float(found.group(1))


def read_voltages(folder, rail, supply):
    path = folder / "ir" / f"{rail}.voltage.csv"
    need(path.is_file(), f"{path} does not exist")
    names, points = [], []
    with open(path) as stream:
        rows = csv.DictReader(stream)
        need(rows.fieldnames and {"Instance", "X location", "Y location", "Voltage"} <= set(rows.fieldnames),
             f"{path} lacks the columns Instance, X location, Y location and Voltage")
        for row in rows:
            try:
                points.append((float(row["X location"]), float(row["Y location"]), abs(float(row["Voltage"]) - supply)))
            except ValueError:
                raise Missing(f"{path} line {rows.line_num} is not numeric")
            names.append(row["Instance"])
    need(points, f"{path} holds no voltages")
    return names, numpy.array(points)


def read_currents(folder, rail):
    """Same-layer segments of the two highest layers, to draw the straps, and the largest segment current."""
    path = folder / "ir" / f"{rail}.current.csv"
    need(path.is_file(), f"{path} does not exist")
    segments, largest = {}, (0.0, "")
    with open(path) as stream:
        rows = csv.reader(stream)
        head = next(rows, None)
        need(head and len(head) == 7 and head[-1].strip() == "Current", f"{path} lacks its header of two nodes and a current")
        for row in rows:
            try:
                amperes = abs(float(row[6]))
                ends = (float(row[1]), float(row[2]), float(row[4]), float(row[5]))
            except (ValueError, IndexError):
                raise Missing(f"{path} line {rows.line_num} is not numeric")
            if amperes > largest[0]:
                largest = (amperes, row[0] if row[0] == row[3] else f"{row[0]}-{row[3]}")
            if row[0] == row[3]:
                segments.setdefault(row[0], []).append(ends)
    need(segments, f"{path} holds no segments")
    order = sorted(segments, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    straps = {layer: segments[layer] for layer in order[-2:]}
    return straps, largest


def drop_map(points, die, bins):
    """The largest drop in each bin; NaN where no pin lies."""
    left, bottom, right, top = die
    step = max(right - left, top - bottom) / bins
    columns, rows = max(1, math.ceil((right - left) / step)), max(1, math.ceil((top - bottom) / step))
    grid = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip(((points[:, 0] - left) / step).astype(int), 0, columns - 1)
    row = numpy.clip(((points[:, 1] - bottom) / step).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row * columns + column, points[:, 2])
    filled = numpy.isfinite(flat)
    grid.flat[filled] = flat[filled]
    return grid, step


def draw(path, level, rail, grid, step, die, straps, worst, base, workload, power_mw, share_pct):
    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import pyplot

    left, bottom, right, top = die
    scaled = grid * SCALE / base * 100
    limit = share_pct * SCALE if share_pct else numpy.nanmax(scaled)
    width = 7.5
    figure, axes = pyplot.subplots(figsize=(width, (width - 1.3) * (top - bottom) / (right - left) + 1.3), dpi=110,
                                   layout="constrained")
    colours = matplotlib.colormaps["inferno"].copy()
    colours.set_bad("#d0d0d0")
    image = axes.imshow(scaled, origin="lower", extent=(left, left + grid.shape[1] * step, bottom, bottom + grid.shape[0] * step),
                        cmap=colours, vmin=0, vmax=limit, interpolation="nearest")
    for layer, segments in straps.items():
        for x0, y0, x1, y1 in segments:
            axes.plot((x0, x1), (y0, y1), color="white", linewidth=0.2, alpha=0.25)
    axes.plot([left, right, right, left, left], [bottom, bottom, top, top, bottom], color="black", linewidth=0.8)
    axes.plot(worst[0], worst[1], marker="x", color="cyan", markersize=9, markeredgewidth=2)
    axes.set_xlim(left, right)
    axes.set_ylim(bottom, top)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    bar = figure.colorbar(image, ax=axes, fraction=0.046, pad=0.03)
    bar.set_label(f"static drop at {SCALE:g} x peak (% of {base:g} V)")
    worst_pct = worst[2] * SCALE / base * 100
    axes.set_title(
        f"{level} {rail}: {power_mw:.2f} mW peak ({workload['run']}, corner {workload['corner']}), "
        f"drawn at {SCALE:g} x = {power_mw * SCALE:.2f} mW\n"
        f"worst {worst[2] * SCALE * 1e3:.2f} mV ({worst_pct:.3f}%) at x, every drop of the sign-off's times {SCALE:g}; "
        f"scale 0 to {limit:.3g}%, grey: no pin", fontsize=8)
    figure.savefig(path)
    pyplot.close(figure)


def level_figures(name, folder, out):
    print(f"ir_report: {name}: reading {folder}")
    report = read_report(folder)
    workload = workload_of(report)
    die = die_area(folder)
    figures = report["figures"]
    power_mw = figures["power_mw"]
    definition = next((digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")), None)
    need(definition, f"{folder / 'report.json'} names no DEF among its inputs")
    print(f"ir_report: {name}: sign-off run of DEF sha256 {definition[:12]}, verdict {report.get('verdict')}")
    print(f"ir_report: {name}: power {power_mw:.3f} mW on {workload['run']}, mode {workload['mode']}, corner {workload['corner']}"
          + (f", {workload['window_ns'][0]:g} to {workload['window_ns'][1]:g} ns" if workload["window_ns"] else ""))
    for note in workload["notes"]:
        print(f"ir_report: {name}: {note}")

    supplies = {rail: supply_volts(folder, rail) for rail in RAILS}
    base = max(supplies.values())
    need(base > 0, f"{folder / 'ir'}: no rail has a supply above 0 V")
    rails = {}
    for rail in RAILS:
        names, points = read_voltages(folder, rail, supplies[rail])
        straps, largest = read_currents(folder, rail)
        worst_index = int(numpy.argmax(points[:, 2]))
        worst = points[worst_index]
        grid, step = drop_map(points, die, MAP_BINS)
        picture = out / f"ir_{name}_{rail}.png"
        draw(picture, name, rail, grid, step, die, straps, worst, base, workload, power_mw, SHARES_PCT.get(name))
        rails[rail] = {
            "drop_mv": worst[2] * 1e3,
            "drop_pct": worst[2] / base * 100,
            "scaled_drop_mv": worst[2] * SCALE * 1e3,
            "scaled_drop_pct": worst[2] * SCALE / base * 100,
            "at": [names[worst_index], float(worst[0]), float(worst[1])],
            "largest_segment_ma": largest[0] * 1e3,
            "largest_segment_layer": largest[1],
            "pins": len(names),
            "map": str(picture),
            "bin_um": step,
        }
        print(f"ir_report: {name}: {rail} {rails[rail]['drop_mv']:.3f} mV ({rails[rail]['drop_pct']:.3f}%) at peak, "
              f"{rails[rail]['scaled_drop_mv']:.3f} mV ({rails[rail]['scaled_drop_pct']:.3f}%) at {SCALE:g} x, "
              f"at {names[worst_index]} ({worst[0]:g}, {worst[1]:g}); map {picture}")
        if name in SHARES_PCT:
            print(f"ir_report: {name}: {rail} share at {SCALE:g} x is {SHARES_PCT[name] * SCALE:g}%, "
                  f"{SHARES_PCT[name] * SCALE - rails[rail]['scaled_drop_pct']:.3f}% left")

    # The voltage files must be the ones that the report judged.
    worst_mv = max(rail["drop_mv"] for rail in rails.values())
    need(abs(worst_mv - figures["ir_drop_mv"]) <= 0.01,
         f"{folder}: the voltage files give {worst_mv:.3f} mV and report.json {figures['ir_drop_mv']:.3f} mV, so they are from different runs")
    return {
        "folder": str(folder),
        "def_sha256": definition,
        "verdict": report.get("verdict"),
        "power_mw": power_mw,
        "scaled_power_mw": power_mw * SCALE,
        "macro_power_mw": figures.get("macro_power_mw"),
        "workload": workload,
        "supply_v": base,
        "die_um": die,
        "rails": rails,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the maps and figures")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=FOLDER", help="a level and its sign-off out folder")
    parser.add_argument("--level-only", action="store_true", help="report the levels given without their sum")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)

    results, failed = {}, []
    for given in arguments.levels:
        name, _, folder = given.partition("=")
        try:
            need(name and folder, f"'{given}' is not LEVEL=FOLDER")
            results[name] = level_figures(name, Path(folder), arguments.out)
        except Missing as error:
            failed.append(f"{name}: {error}")
            print(f"ir_report: FAIL {name}: {error}")

    # Add the levels' drops, rail by rail.
    summary = {"scale": SCALE, "budget_pct": BUDGET_PCT, "levels": results}
    # The sum takes the two levels of one grade.
    grade = next((grade for grade in GRADES if set(grade) & set(results)), GRADES[0])
    missing = [level for level in grade if level not in results]
    missing += [f"{level} (another grade's level)" for level in results if level not in grade]
    if not arguments.level_only and not failed:
        if missing:
            failed.append(f"the sum needs every level, and {', '.join(missing)} is not given")
            print(f"ir_report: FAIL sum: {failed[-1]}")
        else:
            summary["sum_pct"] = {}
            for rail in RAILS:
                total = sum(level["rails"][rail]["scaled_drop_pct"] for level in results.values())
                summary["sum_pct"][rail] = total
                parts = " + ".join(f"{name} {level['rails'][rail]['scaled_drop_pct']:.3f}" for name, level in results.items())
                verdict = "PASS" if total <= BUDGET_PCT else "FAIL"
                print(f"ir_report: {verdict} {rail} at {SCALE:g} x peak: {parts} = {total:.3f}% (at most {BUDGET_PCT:g}%)")
                if total > BUDGET_PCT:
                    failed.append(f"{rail} drops {total:.3f}% at {SCALE:g} x peak")

    (arguments.out / "ir_report.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"ir_report: figures in {arguments.out / 'ir_report.json'}")
    if failed:
        print(f"ir_report: FAIL, problems: {len(failed)}")
        sys.exit(1)
    print("ir_report: PASS" + (" (levels only, no sum)" if arguments.level_only else ""))


if __name__ == "__main__":
    main()
