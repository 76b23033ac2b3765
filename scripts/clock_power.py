#!/usr/bin/env python3
"""Clock network power of two layouts of the top, by net class."""

import argparse
import collections
import csv
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CLASSES = ["root", "trunk", "leaf", "tile", "sram", "gated"]


def fail(message):
    print(f"clock_power: {message}", file=sys.stderr)
    sys.exit(1)


def add_lengths(odb_path, table_path):
    # Runs inside openroad -python: the Tcl binding of dbWire cannot return the length.
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    with open(table_path) as source:
        rows = list(csv.DictReader(source, delimiter="\t"))
    for row in rows:
        net = block.findNet(row["net"])
        wire = net.getWire() if net else None
        row["wire_um"] = f"{wire.getLength() / units:.2f}" if wire else "0"
    with open(table_path, "w", newline="") as target:
        writer = csv.DictWriter(target, fieldnames=list(rows[0].keys()), delimiter="\t")
        writer.writeheader()
        writer.writerows(rows)


def measure(run, table_path):
    for name in ("layout/final.odb", "parasitics/TT.spef", "power/ports.sdc", "activity/activity.tcl"):
        if not os.path.exists(os.path.join(run, name)):
            fail(f"missing {os.path.join(run, name)}")
    environment = dict(os.environ, CLOCK_POWER_RUN=run, CLOCK_POWER_OUT=table_path)
    print(f"clock_power: timing and power of {run}", flush=True)
    subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", os.path.join(HERE, "clock_power.tcl")],
                   env=environment, check=True)
    print(f"clock_power: wire lengths of {run}", flush=True)
    subprocess.run(["openroad", "-python", "-no_init", os.path.abspath(__file__), "--lengths",
                    os.path.join(run, "layout/final.odb"), table_path], check=True)


def load(table_path):
    with open(table_path) as source:
        return list(csv.DictReader(source, delimiter="\t"))


def summary(rows):
    groups = collections.defaultdict(lambda: collections.Counter())
    cells = collections.defaultdict(lambda: collections.Counter())
    for row in rows:
        group = groups[row["class"]]
        group["nets"] += 1
        group["sinks"] += int(row["sinks"])
        group["registers"] += int(row["registers"])
        for key in ("wire_um", "wire_ff", "pin_ff", "internal_uw", "switching_uw", "total_uw"):
            group[key] += float(row[key])
        cells[row["cell"]]["count"] += 1
        cells[row["cell"]]["uw"] += float(row["total_uw"])
    return groups, cells


def compare(before_path, after_path, top):
    before, after = load(before_path), load(after_path)
    groups_before, cells_before = summary(before)
    groups_after, cells_after = summary(after)

    print("\nclass  nets  sinks  wire_um  wire_ff  pin_ff  internal_uw  switching_uw  total_uw  (before / after)")
    for name in CLASSES:
        one, two = groups_before[name], groups_after[name]
        print(f"{name:6s}" + "".join(f"  {one[key]:.0f} / {two[key]:.0f}" for key in
                                    ("nets", "sinks", "wire_um", "wire_ff", "pin_ff", "internal_uw", "switching_uw", "total_uw")))
    total_before = sum(float(row["total_uw"]) for row in before)
    total_after = sum(float(row["total_uw"]) for row in after)
    print(f"all     {total_before / 1000:.3f} / {total_after / 1000:.3f} mW")

    print("\ncell  count  power_uw  uw_per_cell  (before / after)")
    for cell in sorted(set(cells_before) | set(cells_after)):
        one, two = cells_before[cell], cells_after[cell]
        each = [group["uw"] / group["count"] if group["count"] else 0 for group in (one, two)]
        print(f"{cell:26s} {one['count']:.0f} / {two['count']:.0f}  {one['uw']:.1f} / {two['uw']:.1f}  {each[0]:.2f} / {each[1]:.2f}")

    for label, rows in (("before", before), ("after", after)):
        leaves = [int(row["sinks"]) for row in rows if row["class"] == "leaf"]
        gated = [row for row in rows if row["class"] == "gated"]
        icgs = [row for row in rows if row["cell"].startswith("ICG")]
        print(f"\n{label}: {len(leaves)} leaves, mean fan-out {sum(leaves) / max(len(leaves), 1):.1f}, largest {max(leaves, default=0)}; "
              f"{len(icgs)} clock gates, gated nets {len(gated)} with {sum(int(row['registers']) for row in gated)} registers, "
              f"gate depth {collections.Counter(int(row['depth']) for row in icgs).most_common()}")

    by_name_before = {row["net"]: row for row in before}
    by_name_after = {row["net"]: row for row in after}
    shared = set(by_name_before) & set(by_name_after)
    print(f"\n{len(shared)} nets share a name; the top {top} by power difference (uW):")
    ranked = sorted(shared, key=lambda net: float(by_name_before[net]["total_uw"]) - float(by_name_after[net]["total_uw"]))
    for net in ranked[:top]:
        one, two = by_name_before[net], by_name_after[net]
        print(f"  {net:40s} {one['class']:6s} {one['cell']:22s} {two['cell']:22s} sinks {one['sinks']}/{two['sinks']} "
              f"wire {float(one['wire_ff']):.1f}/{float(two['wire_ff']):.1f} fF  {float(one['total_uw']):.2f} -> {float(two['total_uw']):.2f}")
    for label, rows in (("before", before), ("after", after)):
        print(f"\nlargest nets {label}:")
        for row in sorted(rows, key=lambda row: -float(row["total_uw"]))[:top]:
            print(f"  {row['net']:40s} {row['class']:6s} {row['cell']:22s} sinks {row['sinks']:>3s} wire {float(row['wire_um']):7.1f} um "
                  f"{float(row['wire_ff']):6.1f} fF pins {float(row['pin_ff']):6.1f} fF density {float(row['density']) / 1e9:.3f}/ns {float(row['total_uw']):.2f} uW")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--lengths":
        add_lengths(sys.argv[2], sys.argv[3])
        return
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="sign-off run folder of the earlier layout")
    parser.add_argument("after", help="sign-off run folder of the later layout")
    parser.add_argument("--work", default=".", help="folder for the two net tables")
    parser.add_argument("--reuse", action="store_true", help="compare the tables already in --work")
    parser.add_argument("--top", type=int, default=15)
    arguments = parser.parse_args()
    tables = [os.path.join(arguments.work, f"clock_nets_{label}.tsv") for label in ("before", "after")]
    if not arguments.reuse:
        for run, table in zip((arguments.before, arguments.after), tables):
            measure(os.path.abspath(run), table)
    for table in tables:
        if not os.path.exists(table):
            fail(f"missing {table}")
    compare(*tables, arguments.top)


if __name__ == "__main__":
    main()
