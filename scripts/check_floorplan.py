#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import fnmatch
import os
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import cell_share  # noqa: E402
import outline  # noqa: E402

import odb  # noqa: E402

SLVT_SHARE = 25.0
CHAIN_FLOPS = 2500
SRAM_ORIENTS = {"R0", "MY"}
SYNC_FIRST_STAGE = "first_stage"
KIT_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef")

TARGETS = {
    "vfe_tile": {
        "utilisation": 0.58,
        "utilisation_tolerance": 0.01,
        "square": 1.05,
        "pin_sides": [("*", "south")],
        "pin_layers": {"M3", "M5"},
        "supply_pin_layers": {"M6"},
        "chains": 3,
    },
    "vfe_top": {
        "aspect": 1.3,
        "aspect_tolerance": 0.05,
        "pin_sides": [("s_axis_*", "west"), ("m_axis_*", "south"), ("reg_*", "south"), ("clk", "south"),
                      ("rst_n", "south"), ("test_mode", "south"), ("scan_en", "south"), ("scan_in*", "south"),
                      ("scan_out*", "south")],
        "supply_pin_layers": {"M9"},
        "keep_out": 70.0,
        "tile": "vfe_tile",
        "tile_columns": 4,
        "tile_rows": 2,
        "channel": 12.0,
        "line_macro": "fakeram7_256x256",
        "east_macros": ("fakeram_256x64", "fakeregfile_128x64"),
        "east_macro_count": 16,
        "chains": 6,
        "tile_chains": 3,
        "tile_chain_report": "vfe_tile/reports/scan_chains.txt",
    },
}


class Checker:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, figure, limit=""):
        print(f"{'PASS' if passed else 'FAIL'}  {name:18} {figure}" + (f" (limit: {limit})" if limit else ""), flush=True)
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"      {'':18} {text}", flush=True)

    # A check that raises, for an input it cannot read or a design it does not expect, fails.
    def run(self, name, function, *arguments):
        try:
            function(self, *arguments)
        except Exception as error:
            self.item(name, False, f"cannot run: {type(error).__name__}: {error}")


class Level:
    """A placed or routed design of one level with its targets and settings."""

    def __init__(self, arguments):
        self.config_path = pathlib.Path(arguments.config)
        # A speed grade's configuration, such as vfe_tile_1200, checks its module's targets.
        self.name = re.sub(r"_\d+$", "", self.config_path.stem)
        self.targets = TARGETS[self.name]
        self.build = pathlib.Path(arguments.build)
        self.def_path = pathlib.Path(arguments.def_path) if arguments.def_path else self.build / "4_global.def"
        self.netlist = pathlib.Path(arguments.netlist) if arguments.netlist else self.def_path.with_suffix(".v")
        self.chain_report = pathlib.Path(arguments.chains) if arguments.chains else self.build / "reports/scan_chains.txt"
        self.config = read_toml(self.config_path)
        platform = pathlib.Path(os.environ["PLATFORM_DIR"])
        self.lefs = [platform / "lef" / name for name in KIT_LEFS]
        for macro in self.config.get("macro", []):
            self.lefs.append(pathlib.Path(macro.get("lef", platform / "lef" / f"{macro['name']}.lef")))
        self.db, self.block = read_design(self.lefs, self.def_path)
        self.tech = self.db.getTech()
        self.dbu = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.top_layer = self.config["routing"]["top_layer"]
        self.top_supply_layer = self.config["routing"]["top_supply_layer"]
        self.survey = None

    def um(self, value):
        return value / self.dbu

    def level_of(self, layer_name):
        return self.tech.findLayer(layer_name).getRoutingLevel()

    def keep_out(self):
        size = round(self.targets["keep_out"] * self.dbu)
        return (self.die.xMax() - size, self.die.yMax() - size, self.die.xMax(), self.die.yMax())


def read_toml(path):
    settings = tomllib.loads(pathlib.Path(path).read_text())
    includes = settings.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        for key, value in tomllib.loads(pathlib.Path(include).read_text()).items():
            settings.setdefault(key, value)
    return settings


def read_design(lefs, def_path):
    for path in [*lefs, def_path]:
        if not pathlib.Path(path).is_file():
            raise FileNotFoundError(f"no {path}")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, str(lef))
    chip = odb.read_def(db.getTech(), str(def_path))
    if chip is None:
        raise RuntimeError(f"{def_path} could not be read")
    return db, chip.getBlock()


def listed(names, count=3):
    """A few names in parentheses, or nothing."""
    names = sorted(names)
    if not names:
        return ""
    return " (" + ", ".join(names[:count]) + (", ..." if len(names) > count else "") + ")"


def physical(master):
    return master.getName().startswith(cell_share.PHYSICAL)


def overlaps(box, area):
    x0, y0, x1, y1 = area
    return box[2] > x0 and box[0] < x1 and box[3] > y0 and box[1] < y1


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def supply(net):
    return net.getSigType() in ("POWER", "GROUND")


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def wire_shapes(net, reach):
    """Layer and box of each segment point, via and patch of a net's routed wire."""
    wire = net.getWire()
    if wire is None:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    x = y = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            x, y = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            half = layer.getWidth() // 2
            yield layer, (x - half, y - half, x + half, y + half)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            layer = via.getTopLayer()
            half = layer.getWidth() // 2
            yield layer, (x - half, y - half, x + half, y + half)
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder does not hand out a patch's offsets, so a patch is taken as a box of
            # the reach on every side of the point it hangs on.
            yield layer, (x - reach, y - reach, x + reach, y + reach)
        opcode = decoder.next()


def special_shapes(net):
    """Layer and box of each special wire and via of a net."""
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                yield via.getTopLayer(), corners(box)
            else:
                yield box.getTechLayer(), corners(box)


def survey(level):
    """One pass over every routed and special shape: layers used and shapes in the keep-out."""
    if level.survey is not None:
        return level.survey
    area = level.keep_out() if "keep_out" in level.targets else None
    limit = level.level_of(level.top_layer)
    supply_limit = level.level_of(level.top_supply_layer)
    found = {"signal_layers": {}, "supply_layers": {}, "high_signal": set(), "high_supply": 0,
             "keep_out_nets": set(), "keep_out_specials": 0}
    for net in level.block.getNets():
        is_supply = supply(net)
        used = found["supply_layers" if is_supply else "signal_layers"]
        for special, shapes in ((False, wire_shapes(net, level.dbu // 2)), (True, special_shapes(net))):
            for layer, box in shapes:
                used[layer.getName()] = used.get(layer.getName(), 0) + 1
                routing = layer.getRoutingLevel()
                if is_supply and routing > supply_limit:
                    found["high_supply"] += 1
                if not is_supply and routing > limit:
                    found["high_signal"].add(net.getName())
                if area and overlaps(box, area):
                    if special:
                        found["keep_out_specials"] += 1
                    else:
                        found["keep_out_nets"].add(net.getName())
    level.survey = found
    return found


# cells

def check_slvt(check, level):
    if not level.netlist.is_file():
        raise FileNotFoundError(f"no netlist {level.netlist}")
    counts = cell_share.read_netlist(str(level.netlist))
    cells, percent = cell_share.shares({name: count for name, (count, _) in counts.items()})
    check.item("slvt-netlist", cells > 0 and percent["SLVT"] <= SLVT_SHARE,
               f"{percent['SLVT']:.1f}% SLVT of {cells} cells in {level.netlist}", f"{SLVT_SHARE:.0f}%")
    masters = {}
    for inst in level.block.getInsts():
        name = inst.getMaster().getName()
        masters[name] = masters.get(name, 0) + 1
    cells, percent = cell_share.shares(masters)
    check.item("slvt-placed", cells > 0 and percent["SLVT"] <= SLVT_SHARE,
               f"{percent['SLVT']:.1f}% SLVT of {cells} placed cells", f"{SLVT_SHARE:.0f}%")


# outline

def check_outline(check, level):
    targets = level.targets
    die_width = level.um(level.die.dx())
    die_height = level.um(level.die.dy())
    core_area = level.um(level.core.dx()) * level.um(level.core.dy())
    placed_area = sum(level.um(inst.getMaster().getWidth()) * level.um(inst.getMaster().getHeight())
                      for inst in level.block.getInsts()
                      if not inst.getMaster().isBlock() and not physical(inst.getMaster()))

    # The die is the specification's outline, which stays fixed after RTL freeze.
    outline_width, outline_height, _ = outline.read_outlines(outline.SPEC)[level.name]
    check.item("outline", abs(die_width - outline_width) < 0.001 and abs(die_height - outline_height) < 0.001,
               f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:,.0f} um2",
               f"{outline_width:.3f} x {outline_height:.3f} um from the outline table")

    if "utilisation" in targets:
        # The outline was sized from the synthesized cells, which are the floorplan stage's
        # cells without its taps.
        floorplan = level.build / "1_floorplan.def"
        _, start = read_design(level.lefs, floorplan)
        start_area = sum(level.um(inst.getMaster().getWidth()) * level.um(inst.getMaster().getHeight())
                         for inst in start.getInsts() if not physical(inst.getMaster()))
        share = start_area / core_area
        check.item("utilisation", abs(share - targets["utilisation"]) <= targets["utilisation_tolerance"],
                   f"synthesized cells fill {100 * share:.1f}% of the {level.um(level.core.dx()):.2f} x "
                   f"{level.um(level.core.dy()):.2f} um core",
                   f"{100 * targets['utilisation']:.0f} +/- {100 * targets['utilisation_tolerance']:.0f}%")
        check.note(f"cells of this design fill {100 * placed_area / core_area:.1f}% of the core")
    else:
        blocked = sum(level.um(inst.getBBox().getDX()) * level.um(inst.getBBox().getDY())
                      for inst in level.block.getInsts() if inst.getMaster().isBlock())
        check.note(f"standard cells fill {100 * placed_area / (core_area - blocked):.1f}% of the core "
                   f"outside the tiles and macros")

    if "square" in targets:
        ratio = max(die_width, die_height) / min(die_width, die_height)
        check.item("aspect", ratio <= targets["square"],
                   f"die {die_width:.2f} x {die_height:.2f} um, {ratio:.3f}:1", f"at most {targets['square']}:1")
    else:
        ratio = die_width / die_height
        check.item("aspect", abs(ratio - targets["aspect"]) <= targets["aspect_tolerance"],
                   f"die {die_width:.2f} x {die_height:.2f} um, {ratio:.3f}:1",
                   f"{targets['aspect']} +/- {targets['aspect_tolerance']}")

    unplaced = [inst.getName() for inst in level.block.getInsts() if not inst.isPlaced()]
    check.item("placed", not unplaced, f"{len(unplaced)} unplaced instances{listed(unplaced)}")


# tile array

def tile_instances(level):
    tiles = {}
    for inst in level.block.getInsts():
        match = re.fullmatch(r"u_tile(\d+)", inst.getName())
        if match and inst.getMaster().getName() == level.targets["tile"]:
            tiles[int(match.group(1))] = inst
    expected = level.targets["tile_columns"] * level.targets["tile_rows"]
    if sorted(tiles) != list(range(expected)):
        raise LookupError(f"tiles found {sorted(tiles)}, expected u_tile0 to u_tile{expected - 1}")
    return tiles


def check_tile_array(check, level):
    tiles = tile_instances(level)
    columns = level.targets["tile_columns"]
    faults = []
    for column in range(columns):
        south, north = tiles[2 * column], tiles[2 * column + 1]
        if south.getOrient() != "MX":
            faults.append(f"{south.getName()} is {south.getOrient()}, not MX")
        if north.getOrient() != "R0":
            faults.append(f"{north.getName()} is {north.getOrient()}, not R0")
        if south.getBBox().xMin() != north.getBBox().xMin():
            faults.append(f"{south.getName()} and {north.getName()} are not one column")
        if south.getBBox().yMax() >= north.getBBox().yMin():
            faults.append(f"{south.getName()} is not south of {north.getName()}")
        if column and tiles[2 * column].getBBox().xMin() <= tiles[2 * column - 2].getBBox().xMin():
            faults.append(f"column {column} is not east of column {column - 1}")
    for row in (0, 1):
        if len({tiles[2 * column + row].getBBox().yMin() for column in range(columns)}) != 1:
            faults.append(f"{'south north'.split()[row]} row is not level")
    boxes = [tile.getBBox() for tile in tiles.values()]
    west = level.um(min(box.xMin() for box in boxes) - level.core.xMin())
    north = level.um(level.core.yMax() - max(box.yMax() for box in boxes))
    channel = level.targets["channel"]
    if west > channel or north > channel:
        faults.append(f"array is {west:.2f} um from the core's west edge and {north:.2f} um from its north edge")
    keep_out = level.keep_out()
    clearance = level.um(keep_out[0] - max(box.xMax() for box in boxes))
    if clearance < 0:
        faults.append("north row reaches into the keep-out")
    south_orients = "/".join(sorted({tiles[2 * column].getOrient() for column in range(columns)}))
    north_orients = "/".join(sorted({tiles[2 * column + 1].getOrient() for column in range(columns)}))
    check.item("tile-array", not faults,
               f"{len(tiles)} tiles in {columns} columns, south row {south_orients}, north row {north_orients}, "
               f"{west:.2f} um from the west "
               f"and {north:.2f} um from the north edge of the core, {clearance:.2f} um west of the keep-out"
               + (f": {'; '.join(faults[:4])}" if faults else ""),
               f"within {channel:.0f} um of the north-west core corner")

    column_gaps = [level.um(tiles[2 * column + row].getBBox().xMin() - tiles[2 * column - 2 + row].getBBox().xMax())
                   for column in range(1, columns) for row in (0, 1)]
    row_gaps = [level.um(tiles[2 * column + 1].getBBox().yMin() - tiles[2 * column].getBBox().yMax())
                for column in range(columns)]
    gaps = column_gaps + row_gaps
    check.item("channels", all(0 < gap <= channel for gap in gaps),
               f"between columns {min(column_gaps):.2f} to {max(column_gaps):.2f} um, "
               f"between rows {min(row_gaps):.2f} to {max(row_gaps):.2f} um", f"{channel:.0f} um")

    # Both rows' pin edges face the channel between them.
    off_edge = 0
    pins = 0
    for number, tile in tiles.items():
        box = tile.getBBox()
        edge = box.yMax() if number % 2 == 0 else box.yMin()
        for iterm in tile.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
                continue
            pins += 1
            pin_box = iterm.getBBox()
            if edge not in (pin_box.yMin(), pin_box.yMax()):
                off_edge += 1
    check.item("tile-pins", pins > 0 and off_edge == 0,
               f"{pins} tile pins, {off_edge} off the edge facing the channel between the rows")


# keep-out

def check_keep_out(check, level):
    area = level.keep_out()
    cells = [inst.getName() for inst in level.block.getInsts() if overlaps(corners(inst.getBBox()), area)]

    # A corner keep-out can only be entered by a segment that ends inside it, so the points of
    # each routed wire are enough.
    shapes = survey(level)
    wires = shapes["keep_out_nets"]
    specials = shapes["keep_out_specials"]
    pins = [bterm.getName() for bterm in level.block.getBTerms()
            for bpin in bterm.getBPins() for box in bpin.getBoxes() if overlaps(corners(box), area)]
    size = level.targets["keep_out"]
    check.item("keep-out", not (cells or wires or specials or pins),
               f"{size:.0f} x {size:.0f} um from ({level.um(area[0]):.2f}, {level.um(area[1]):.2f}) um: "
               f"{len(cells)} cells{listed(cells)}, {len(wires)} routed nets{listed(wires)}, "
               f"{specials} special shapes, {len(pins)} pins and bumps{listed(pins)}", "nothing inside")


# pins

def pin_edges(level, box):
    edges = set()
    if box.xMin() == level.die.xMin():
        edges.add("west")
    if box.xMax() == level.die.xMax():
        edges.add("east")
    if box.yMin() == level.die.yMin():
        edges.add("south")
    if box.yMax() == level.die.yMax():
        edges.add("north")
    return edges


def check_pins(check, level):
    targets = level.targets
    counts = {}
    wrong_edge, wrong_layer = [], []
    top_level = level.level_of(level.top_layer)
    bterms = signal_bterms(level.block)
    for bterm in bterms:
        name = bterm.getName()
        side = next((side for pattern, side in targets["pin_sides"] if fnmatch.fnmatchcase(name, pattern)), None)
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if side is None or not boxes or any(side not in pin_edges(level, box) for box in boxes):
            wrong_edge.append(name)
        else:
            counts[side] = counts.get(side, 0) + 1
        for box in boxes:
            layer = box.getTechLayer()
            allowed = layer.getName() in targets["pin_layers"] if "pin_layers" in targets \
                else 0 < layer.getRoutingLevel() <= top_level
            if not allowed:
                wrong_layer.append(name)
    sides = ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
    rules = ", ".join(f"{pattern} {side}" for pattern, side in targets["pin_sides"])
    check.item("pin-sides", bterms and not wrong_edge,
               f"{len(bterms)} signal pins: {sides}; {len(wrong_edge)} off their edge{listed(wrong_edge)}", rules)
    layers = " and ".join(sorted(targets["pin_layers"])) if "pin_layers" in targets else f"M1 to {level.top_layer}"
    check.item("pin-layers", not wrong_layer, f"{len(wrong_layer)} signal pins off {layers}{listed(wrong_layer)}")

    supply_layers = {}
    for bterm in level.block.getBTerms():
        if bterm.getSigType() not in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                supply_layers[layer] = supply_layers.get(layer, 0) + 1
    check.item("supply-pins", bool(supply_layers) and set(supply_layers) <= targets["supply_pin_layers"],
               f"supply pins {', '.join(f'{count} on {layer}' for layer, count in sorted(supply_layers.items()))}",
               "on " + ", ".join(sorted(targets["supply_pin_layers"])))


# macros

def stripe_of(inst):
    match = re.search(r"(\d+)", inst.getName())
    if not match:
        raise LookupError(f"no stripe number in {inst.getName()}")
    return int(match.group(1))


def check_macros(check, level):
    targets = level.targets
    srams = [inst for inst in level.block.getInsts()
             if inst.getMaster().isBlock() and inst.getMaster().getName() != targets["tile"]]
    orients = {}
    for inst in srams:
        orients[inst.getOrient()] = orients.get(inst.getOrient(), 0) + 1
    turned = [inst.getName() for inst in srams if inst.getOrient() not in SRAM_ORIENTS]
    check.item("macro-orientation", srams and not turned,
               f"{len(srams)} SRAMs: {', '.join(f'{count} {orient}' for orient, count in sorted(orients.items()))}"
               + (f"; turned{listed(turned)}" if turned else ""), " or ".join(sorted(SRAM_ORIENTS)))

    grid = level.tech.getManufacturingGrid() if level.tech.hasManufacturingGrid() else 1
    outside = [inst.getName() for inst in srams
               if not (level.die.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= level.die.xMax()
                       and level.die.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= level.die.yMax())]
    off_grid = [inst.getName() for inst in srams if any(value % grid for value in inst.getLocation())]
    check.item("macro-grid", not outside and not off_grid,
               f"{len(outside)} SRAMs leave the die, {len(off_grid)} off the {1000 * level.um(grid):.0f} nm "
               f"manufacturing grid")

    # line buffers: pair c under tile column c, stripe 2c mirrored to the west of stripe 2c+1
    tiles = tile_instances(level)
    lines = {stripe_of(inst): inst for inst in srams if inst.getMaster().getName() == targets["line_macro"]}
    faults = []
    if sorted(lines) != list(range(2 * targets["tile_columns"])):
        faults.append(f"line-buffer stripes {sorted(lines)}")
    else:
        south_row = min(tile.getBBox().yMin() for tile in tiles.values())
        for column in range(targets["tile_columns"]):
            west, east = lines[2 * column], lines[2 * column + 1]
            tile = tiles[2 * column].getBBox()
            middle = (west.getBBox().xMin() + east.getBBox().xMax()) // 2
            if west.getOrient() != "MY" or east.getOrient() != "R0":
                faults.append(f"pair {column} is {west.getOrient()} and {east.getOrient()}")
            if west.getBBox().xMax() > east.getBBox().xMin():
                faults.append(f"pair {column} is not west to east")
            if not tile.xMin() <= middle <= tile.xMax():
                faults.append(f"pair {column} is not under its tile column")
            for inst in (west, east):
                if inst.getBBox().yMax() > south_row or level.um(inst.getBBox().yMin() - level.core.yMin()) > targets["channel"]:
                    faults.append(f"{inst.getName()} is not in the south strip")
    check.item("line-buffers", not faults,
               f"{len(lines)} line-buffer SRAMs in {targets['tile_columns']} mirrored pairs under the tile columns"
               + (f": {'; '.join(faults[:3])}" if faults else ""))

    # east column: east of the tile array and south of the keep-out
    array_east = max(tile.getBBox().xMax() for tile in tiles.values())
    keep_out = level.keep_out()
    east = [inst for inst in srams if inst.getMaster().getName() in targets["east_macros"]]
    misplaced = [inst.getName() for inst in east
                 if inst.getBBox().xMin() < array_east or inst.getBBox().yMax() > keep_out[1]]
    check.item("east-column", len(east) == targets["east_macro_count"] and not misplaced,
               f"{len(east)} score-line and queue SRAMs, {len(misplaced)} west of the tile array's east edge "
               f"({level.um(array_east):.2f} um) or north of the keep-out ({level.um(keep_out[1]):.2f} um){listed(misplaced)}")


# routing layers

def flow_settings(level):
    """Routing layer bounds that the block's layout scripts set."""
    folder = pathlib.Path("flow") / level.name
    scripts = sorted(folder.glob("*.tcl"))
    if not scripts:
        raise FileNotFoundError(f"no scripts in {folder}")
    variables = {}
    for script in scripts:
        for name, value in re.findall(r"^\s*set\s+(\w+)\s+(M\d)\s*$", script.read_text(), re.M):
            variables[name] = value

    def resolve(text):
        return re.sub(r"\$(\w+)", lambda match: variables.get(match.group(1), match.group(0)), text)

    bounds = []
    for script in scripts:
        for line in script.read_text().splitlines():
            command = line.split()[0] if line.split() else ""
            options = {"set_routing_layers": ("-signal", "-clock"), "detailed_route": ("-top_routing_layer",)}.get(command, ())
            for option, value in re.findall(r"(-\w+)\s+([^\s-][^\s]*)", line):
                if option in options:
                    bounds.append((script.name, option, resolve(value).split("-")[-1]))
    return bounds


def check_routing(check, level):
    limit = level.level_of(level.top_layer)
    bounds = flow_settings(level)
    high = [f"{script} {option} {layer}" for script, option, layer in bounds
            if level.tech.findLayer(layer) is None or level.level_of(layer) > limit]
    layers = sorted({layer for _, _, layer in bounds})
    check.item("routing-setting", bool(bounds) and not high,
               f"{len(bounds)} layer bounds in flow/{level.name}, up to {', '.join(layers)}" + listed(high),
               level.top_layer)

    shapes = survey(level)
    signal_layers, supply_layers = shapes["signal_layers"], shapes["supply_layers"]
    high_signal, high_supply = shapes["high_signal"], shapes["high_supply"]

    def listing(used):
        return " ".join(sorted(used, key=level.level_of)) if used else "none"

    check.item("routing-layers", not high_signal and not high_supply,
               f"signal wires on {listing(signal_layers)}, supply on {listing(supply_layers)}; "
               f"{len(high_signal)} signal nets above {level.top_layer}{listed(high_signal)}, "
               f"{high_supply} supply shapes above {level.top_supply_layer}",
               f"signals to {level.top_layer}, supply to {level.top_supply_layer}")


# scan

def read_chains(path):
    """Scan-in port, scan-out port and flops of each chain of a stitching report."""
    chains = []
    for line in pathlib.Path(path).read_text().splitlines():
        if line.startswith("chain"):
            ports = [token for token in line.split() if token.startswith(("scan_in[", "scan_out["))]
            if len(ports) != 2:
                raise ValueError(f"{path}: no scan ports in '{line}'")
            chains.append((ports[0], ports[1], []))
        elif line.strip():
            if not chains:
                raise ValueError(f"{path}: flop before the first chain")
            chains[-1][2].append(line.strip())
    return chains


def scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def source_of(net):
    """The scan flop or port that drives a net through buffers and inverters."""
    for _ in range(32):
        if net is None:
            return None
        inputs = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return inputs[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if scan_flop(inst):
            return inst.getName()
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def loads_of(net):
    """The block pins that a net reaches through buffers and inverters."""
    found, nets = [], [net]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                found.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            elif len([pin for pin in inst.getITerms() if pin.isInputSignal()]) == 1:
                outputs = [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
                nets.extend(outputs)
    return found


def block_source(net):
    """The block pin that drives a net through buffers and inverters."""
    for _ in range(32):
        if net is None:
            return None
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().isBlock():
            return f"{inst.getName()}/{drivers[0].getMTerm().getName()}"
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def clock_root(net, cache):
    """The port that a clock net comes from through buffers and clock gates."""
    seen = []
    root = None
    while net is not None:
        name = net.getName()
        if name in cache:
            root = cache[name]
            break
        if name in seen:
            break
        seen.append(name)
        if net.getBTerms():
            root = net.getBTerms()[0].getName()
            break
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        inputs = [iterm for iterm in drivers[0].getInst().getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "A")]
        net = inputs[0].getNet() if inputs else None
    for name in seen:
        cache[name] = root
    return root


def check_scan(check, level):
    block = level.block
    chains = read_chains(level.chain_report)
    lengths = [len(flops) for _, _, flops in chains]
    check.item("chains", len(chains) == level.targets["chains"],
               f"{len(chains)} chains of this level in {level.chain_report}", f"{level.targets['chains']}")
    check.item("chain-length", bool(lengths) and 0 < max(lengths) <= CHAIN_FLOPS,
               f"{min(lengths, default=0)} to {max(lengths, default=0)} flops", f"{CHAIN_FLOPS}")

    scan_flops = {inst.getName() for inst in block.getInsts() if scan_flop(inst)}
    stitched = {name for _, _, flops in chains for name in flops}
    check.item("chain-cover", stitched == scan_flops,
               f"{len(stitched & scan_flops)} of {len(scan_flops)} scan flops stitched, "
               f"{len(stitched - scan_flops)} stitched names not in the design")

    wrong = []
    for scan_in, scan_out, flops in chains:
        previous = scan_in
        for name in flops:
            inst = block.findInst(name)
            source = source_of(inst.findITerm("SI").getNet()) if inst else None
            if source != previous:
                wrong.append(f"{name} from {source}")
            previous = name
        bterm = block.findBTerm(scan_out)
        if bterm is None or source_of(bterm.getNet()) != previous:
            wrong.append(f"{scan_out} not from {previous}")
    check.item("chain-links", not wrong,
               f"{sum(lengths) + len(chains)} links from scan_in through each flop to scan_out, {len(wrong)} broken{listed(wrong)}")

    sync_ends = [flops[-1] for _, _, flops in chains if flops and SYNC_FIRST_STAGE in flops[-1]]
    check.item("chain-ends", not sync_ends, f"{len(sync_ends)} chains end on a synchronizer's first stage")

    cache = {}
    roots = []
    for _, _, flops in chains:
        found = set()
        for name in flops:
            inst = block.findInst(name)
            found.add(clock_root(inst.findITerm("CLK").getNet(), cache) if inst else None)
        roots.append(found)
    domains = {}
    for found in roots:
        key = "+".join(sorted(str(root) for root in found))
        domains[key] = domains.get(key, 0) + 1
    check.item("chain-clocks", all(len(found) == 1 and None not in found for found in roots),
               "chains per clock port: " + ", ".join(f"{key} {count}" for key, count in sorted(domains.items())),
               "one clock each")

    if "tile_chains" in level.targets:
        check_tile_chains(check, level)


def check_tile_chains(check, level):
    """Tile t's chain k runs from scan_in[3t+k] to scan_out[3t+k] of the top."""
    tiles = tile_instances(level)
    per_tile = level.targets["tile_chains"]
    report = level.build.parent / level.targets["tile_chain_report"]
    tile_lengths = [len(flops) for _, _, flops in read_chains(report)]
    wrong = []
    for number in sorted(tiles):
        for chain in range(per_tile):
            port = number * per_tile + chain
            scan_in = level.block.findBTerm(f"scan_in[{port}]")
            scan_out = level.block.findBTerm(f"scan_out[{port}]")
            loads = loads_of(scan_in.getNet()) if scan_in and scan_in.getNet() else []
            if loads != [f"u_tile{number}/scan_in[{chain}]"]:
                wrong.append(f"scan_in[{port}] reaches {' '.join(loads) or 'nothing'}")
            source = block_source(scan_out.getNet()) if scan_out and scan_out.getNet() else None
            if source != f"u_tile{number}/scan_out[{chain}]":
                wrong.append(f"scan_out[{port}] from {source}")
    ports = len(tiles) * per_tile
    check.item("tile-chains", len(tile_lengths) == per_tile and max(tile_lengths) <= CHAIN_FLOPS and not wrong,
               f"{ports} tile chains on scan_in and scan_out 0 to {ports - 1}, {len(wrong)} wrong{listed(wrong)}; "
               f"{per_tile} per tile of {min(tile_lengths)} to {max(tile_lengths)} flops in {report}",
               f"{CHAIN_FLOPS} flops")


# faults for the check's own test

def apply_fault(level, kind):
    block, db, dbu = level.block, level.db, level.dbu

    # Fixed tiles and macros are freed before they are moved or turned.
    def free(inst):
        inst.setPlacementStatus("PLACED")
        return inst

    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not physical(inst.getMaster())]
    if kind == "slvt-placed":
        for inst in cells[: int(0.3 * len(cells))]:
            name = inst.getMaster().getName()
            twin = db.findMaster(re.sub(r"_L$", "_SL", name))
            if twin is not None:
                inst.swapMaster(twin)
    elif kind == "utilisation":
        top = level.core.yMax() - level.core.dy() // 10
        for row in list(block.getRows()):
            if row.getBBox().yMin() >= top:
                odb.dbRow_destroy(row)
    elif kind == "outline":
        die = level.die
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.dx() // 20, die.yMax() + die.dy() // 20))
    elif kind == "aspect":
        die = level.die
        block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.dx() // 5, die.yMax()))
    elif kind == "channels":
        tile = free(block.findInst("u_tile3"))
        x, y = tile.getLocation()
        tile.setLocation(x + 6 * dbu, y)
    elif kind == "tile-array":
        free(block.findInst("u_tile2")).setOrient("R0")
    elif kind == "keep-out":
        x0, y0, x1, y1 = level.keep_out()
        cells[0].setLocation((x0 + x1) // 2, (y0 + y1) // 2)
    elif kind in ("pin-sides", "pin-layers"):
        tile = level.name == "vfe_tile"
        bterm = block.findBTerm("clk" if tile else "s_axis_tdata[0]")
        bpin = bterm.getBPins()[0]
        box = bpin.getBoxes()[0]
        layer = box.getTechLayer()
        width, depth = min(box.getDX(), box.getDY()), max(box.getDX(), box.getDY())
        odb.dbBox_destroy(box)
        if kind == "pin-layers":
            layer = level.tech.findLayer("M4" if tile else "M8")
            x, y = box.xMin(), box.yMin()
            odb.dbBox_create(bpin, layer, x, y, x + box.getDX(), y + box.getDY())
        elif tile:
            x = box.xMin()
            odb.dbBox_create(bpin, layer, x, level.die.yMax() - depth, x + width, level.die.yMax())
        else:
            x = level.die.xMax() // 2
            odb.dbBox_create(bpin, layer, x, level.die.yMin(), x + width, level.die.yMin() + depth)
        print(f"fault: pin {bterm.getName()} moved")
    elif kind in ("macro-orientation", "macro-grid", "line-buffers", "east-column"):
        line = [free(inst) for inst in block.getInsts() if inst.getMaster().getName() == level.targets["line_macro"]]
        east = [free(inst) for inst in block.getInsts() if inst.getMaster().getName() in level.targets["east_macros"]]
        if kind == "macro-orientation":
            line[1].setOrient("R90")
        elif kind == "macro-grid":
            x, y = east[0].getLocation()
            east[0].setLocation(level.die.xMax() - east[0].getBBox().getDX() // 2, y)
        elif kind == "line-buffers":
            x, y = line[2].getLocation()
            line[2].setLocation(x, y + 20 * dbu)
        else:
            x, y = east[0].getLocation()
            east[0].setLocation(x - 80 * dbu, y)
    elif kind == "routing-layers":
        layer = level.tech.findRoutingLayer(level.level_of(level.top_layer) + 1)
        net = odb.dbNet_create(block, "fault_wire")
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(net))
        encoder.newPath(layer, "ROUTED")
        x, y = level.core.xCenter(), level.core.yCenter()
        encoder.addPoint(x, y)
        encoder.addPoint(x + 5 * dbu, y)
        encoder.end()
        print(f"fault: wire on {layer.getName()}")
    elif kind in ("chain-links", "chain-clocks", "chain-cover"):
        chains = read_chains(level.chain_report)
        flops = chains[0][2]
        if kind == "chain-links":
            first, second = block.findInst(flops[10]), block.findInst(flops[20])
            net = second.findITerm("SI").getNet()
            first.findITerm("SI").disconnect()
            first.findITerm("SI").connect(net)
        elif kind == "chain-clocks":
            clock = block.findInst(flops[10]).findITerm("CLK")
            clock.disconnect()
            clock.connect(block.findBTerm("rst_n").getNet())
        else:
            source = block.findInst(flops[10])
            extra = odb.dbInst_create(block, source.getMaster(), "fault_flop")
            extra.setLocation(*source.getLocation())
            extra.setPlacementStatus("PLACED")
    elif kind == "tile-chains":
        pin = block.findInst("u_tile0").findITerm("scan_in[1]")
        pin.disconnect()
        pin.connect(block.findBTerm("scan_in[0]").getNet())
    else:
        raise ValueError(f"no fault {kind}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("build", help="the level's layout folder")
    parser.add_argument("def_path", nargs="?", help="placed or routed DEF, by default 4_global.def")
    parser.add_argument("--netlist", help="netlist of the DEF, by default beside it")
    parser.add_argument("--chains", help="scan stitching report")
    parser.add_argument("--fault", help="write a copy of the DEF with this item broken")
    parser.add_argument("--write", help="DEF to write the faulty copy to")
    arguments = parser.parse_args()

    check = Checker()
    try:
        level = Level(arguments)
    except Exception as error:
        check.item("read", False, f"cannot read the design: {type(error).__name__}: {error}")
        print("check_floorplan: FAIL, the design could not be read")
        sys.exit(1)

    if arguments.fault:
        apply_fault(level, arguments.fault)
        odb.write_def(level.block, arguments.write)
        print(f"fault: {arguments.fault} written to {arguments.write}")
        return

    print(f"check_floorplan: {level.name} from {level.def_path}", flush=True)
    check.run("slvt", check_slvt, level)
    check.run("outline", check_outline, level)
    if "tile" in level.targets:
        check.run("tile-array", check_tile_array, level)
        check.run("keep-out", check_keep_out, level)
    check.run("pins", check_pins, level)
    if "line_macro" in level.targets:
        check.run("macros", check_macros, level)
    check.run("routing", check_routing, level)
    check.run("scan", check_scan, level)

    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'}, {check.failures} items failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
