#!/usr/bin/env python3
"""Hold a placed block and the flow's settings to the floorplan and scan targets.

Run inside OpenROAD's Python:
    openroad -python scripts/check_floorplan.py signoff/vfe_tile.toml build/vfe_tile [DEF]
"""

import os
import pathlib
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

# floorplan and scan targets of each block
TARGETS = {
    "vfe_tile": {
        "utilisation": 0.58,
        "aspect_max": 1.05,
        "pin_edge": "south",
        "pin_layers": {"M3", "M5"},
        "supply_pin_layer": "M6",
        "chains": 3,
        "chain_flops_max": 2500,
        "keep_outs": [],
        "macro_orients": {"R0", "MX", "MY", "R180"},
    },
}

SYNC_FIRST_STAGE = "first_stage"


class Checker:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:18} {detail}")
        if not passed:
            self.failures += 1


def read_toml(path):
    settings = tomllib.loads(pathlib.Path(path).read_text())
    for include in [settings.get("include", [])] if isinstance(settings.get("include"), str) else settings.get("include", []):
        included = tomllib.loads(pathlib.Path(include).read_text())
        for key, value in included.items():
            settings.setdefault(key, value)
    return settings


def synthesized_area(lefs, floorplan_def):
    """Cell area of the netlist as synthesized: the floorplan stage's cells without taps."""
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, str(lef))
    block = odb.read_def(db.getTech(), str(floorplan_def)).getBlock()
    dbu = block.getDbUnitsPerMicron()
    masters = [inst.getMaster() for inst in block.getInsts()]
    return sum(master.getWidth() * master.getHeight() for master in masters if master.getType() != "CORE_WELLTAP") / dbu / dbu


def main():
    config_path, build = sys.argv[1], pathlib.Path(sys.argv[2])
    config = read_toml(config_path)
    block_name = pathlib.Path(config_path).stem
    targets = TARGETS[block_name]
    def_path = sys.argv[3] if len(sys.argv) > 3 else max(build.glob("[0-9]_*.def"))
    platform = pathlib.Path(os.environ["PLATFORM_DIR"])
    print(f"check_floorplan: {block_name} from {def_path}")

    lefs = [platform / "lef" / name for name in
            ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")]
    cell_area = synthesized_area(lefs, build / "1_floorplan.def")
    tech = Tech()
    for lef in lefs:
        tech.readLef(str(lef))
    design = Design(tech)
    design.readDef(str(def_path))
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    check = Checker()

    # outline and utilisation
    core = block.getCoreArea()
    core_width = core.dx() / dbu
    core_height = core.dy() / dbu
    core_area = core_width * core_height
    sized = cell_area / core_area
    check.item("utilisation", abs(sized - targets["utilisation"]) <= 0.01,
               f"synthesized cells fill {100 * sized:.1f}% of the {core_width:.2f} x {core_height:.2f} um core "
               f"(target {100 * targets['utilisation']:.0f}%)")
    placed = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                 if inst.getMaster().getType() != "CORE_SPACER") / dbu / dbu
    print(f"      {'':18} placed cells, taps and scan fill {100 * placed / core_area:.1f}%")
    aspect = max(core_width, core_height) / min(core_width, core_height)
    check.item("aspect", aspect <= targets["aspect_max"], f"{aspect:.3f} (at most {targets['aspect_max']})")

    # placement
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check.item("placed", not unplaced, f"{len(unplaced)} unplaced instances")

    # keep-outs
    overlapping = 0
    for x0, y0, x1, y1 in targets["keep_outs"]:
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMax() > x0 * dbu and box.xMin() < x1 * dbu and box.yMax() > y0 * dbu and box.yMin() < y1 * dbu:
                overlapping += 1
    check.item("keep-out", overlapping == 0, f"{len(targets['keep_outs'])} keep-outs, {overlapping} instances inside")

    # macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    turned = [inst.getName() for inst in macros if inst.getOrient() not in targets["macro_orients"]]
    check.item("macro orientation", not turned, f"{len(macros)} macros, {len(turned)} turned")

    # pins
    die = block.getDieArea()
    top_layer = config["routing"]["top_layer"]
    top_level = tech.getDB().getTech().findLayer(top_layer).getRoutingLevel()
    wrong_edge, wrong_layer, supply_layers = [], [], set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                    continue
                if targets["pin_edge"] == "south" and box.yMin() != die.yMin():
                    wrong_edge.append(bterm.getName())
                if layer not in targets["pin_layers"]:
                    wrong_layer.append(bterm.getName())
    signal_pins = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    check.item("pin edge", not wrong_edge, f"{signal_pins} signal pins, {len(wrong_edge)} off the {targets['pin_edge']} edge {wrong_edge[:3]}")
    check.item("pin layers", not wrong_layer, f"{len(wrong_layer)} pins off {sorted(targets['pin_layers'])}")
    check.item("supply pins", supply_layers == {targets["supply_pin_layer"]}, f"supply pins on {sorted(supply_layers)}")

    # routing layers: the flow's setting and any wire of the database
    floorplan = pathlib.Path("flow") / block_name / "floorplan.tcl"
    setting = re.search(r"set_routing_layers\s+-signal\s+\S+-(\S+)\s+-clock\s+\S+-(\S+)", floorplan.read_text())
    flow_top = setting.groups() if setting else ()
    check.item("routing setting", bool(flow_top) and all(layer == top_layer for layer in flow_top),
               f"{floorplan} routes signal and clock up to {flow_top}, limit {top_layer}")
    high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia() and box.getTechLayer().getRoutingLevel() > top_level:
                        high += 1
    check.item("routing layers", high == 0, f"{high} supply shapes above {top_layer}")

    # scan chains
    chain_path = build / "reports/scan_chains.txt"
    chains = []
    if chain_path.exists():
        for line in chain_path.read_text().splitlines():
            if line.startswith("chain"):
                chains.append([])
            elif line.strip():
                chains[-1].append(line.strip())
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    stitched = {name for chain in chains for name in chain}
    longest = max((len(chain) for chain in chains), default=0)
    check.item("chains", len(chains) == targets["chains"], f"{len(chains)} chains (target {targets['chains']})")
    check.item("chain length", 0 < longest <= targets["chain_flops_max"], f"longest {longest} flops (at most {targets['chain_flops_max']})")
    check.item("chain cover", stitched == scan_flops, f"{len(stitched)} of {len(scan_flops)} scan flops stitched")
    wrong_si = 0
    for chain in chains:
        for previous, name in zip(chain, chain[1:]):
            if scan_source(block.findInst(name).findITerm("SI").getNet()) != previous:
                wrong_si += 1
    check.item("chain links", wrong_si == 0, f"{wrong_si} links whose SI does not come from the previous QN")
    sync_ends = [chain[-1] for chain in chains if chain and SYNC_FIRST_STAGE in chain[-1]]
    check.item("chain ends", not sync_ends, f"{len(sync_ends)} chains end on a synchronizer's first stage")
    clocks = []
    for chain in chains:
        roots = set()
        for name in chain:
            roots.add(clock_root(block.findInst(name).findITerm("CLK").getNet()))
        clocks.append(roots)
    mixed = [index for index, roots in enumerate(clocks) if len(roots) != 1]
    check.item("chain clocks", not mixed, f"clock ports per chain {[sorted(roots) for roots in clocks]}")

    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'}, {check.failures} items failed")
    sys.exit(1 if check.failures else 0)


def scan_source(net):
    """The flop whose QN reaches this net through buffers and inverters, if any."""
    for _ in range(16):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("SDFH"):
            return inst.getName()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def clock_root(net):
    """Follow a clock net back through gates and buffers to its port."""
    seen = set()
    while net is not None and net.getName() not in seen:
        seen.add(net.getName())
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet() if inputs else None
    return None


if __name__ == "__main__":
    main()
