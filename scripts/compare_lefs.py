#!/usr/bin/env python3
# Abstract LEF drop-in comparison

import argparse
import re
import sys
from decimal import Decimal

TOKEN = re.compile(r'"[^"\n]*"|#[^\n]*|;|[^\s;]+|\n')
NUMBER = re.compile(r"[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$")
OUTLINE_FIELDS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY")

# LEF gives a macro without ORIGIN its origin at 0 0.
DEFAULT_ORIGIN = ("0", "0")


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None
        self.shapes = set()


class Macro:
    def __init__(self, name):
        self.name = name
        self.outline = {}
        self.pins = {}
        self.obs_layers = None


class Library:
    def __init__(self):
        self.units = None
        self.macros = {}


def normal(token):
    if NUMBER.match(token):
        return f"{Decimal(token).normalize():f}"
    return token


class Reader:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        line = 1
        for token in TOKEN.findall(text):
            if token == "\n":
                line += 1
            elif not token.startswith("#"):
                self.tokens.append((token, line))
        self.position = 0

    def error(self, message):
        line = self.tokens[max(min(self.position, len(self.tokens)) - 1, 0)][1] if self.tokens else 0
        return LefError(f"{self.path}:{line}: {message}")

    def more(self):
        return self.position < len(self.tokens)

    def take(self):
        if not self.more():
            raise self.error("unexpected end of file")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def skip_block(self, name):
        while self.take() != "END" or self.take() != name:
            pass

    def number(self, token):
        if not NUMBER.match(token):
            raise self.error(f"expected a number, found {token}")
        return Decimal(token)


def read_shapes(reader, shapes, layers):
    layer = None
    while True:
        keyword = reader.take()
        if keyword == "END":
            return
        words = reader.statement()
        if keyword == "LAYER":
            if not words:
                raise reader.error("LAYER without a name")
            layer = words[0]
            layers.add(layer)
            continue
        if keyword not in ("RECT", "POLYGON", "PATH", "VIA"):
            if keyword in ("CLASS", "WIDTH", "DESIGNRULEWIDTH", "SPACING"):
                continue
            raise reader.error(f"unsupported statement {keyword} in a shape list")
        if words[:1] == ["MASK"]:
            words = words[2:]
        if "ITERATE" in words:
            raise reader.error(f"{keyword} ITERATE is not supported")
        if keyword == "VIA":
            if len(words) != 3:
                raise reader.error("VIA needs a point and a via name")
            shapes.add((words[2], "via", tuple(reader.number(word) for word in words[:2])))
            continue
        if layer is None:
            raise reader.error(f"{keyword} before any LAYER")
        points = tuple(reader.number(word) for word in words)
        if keyword == "RECT":
            if len(points) != 4:
                raise reader.error("RECT needs four coordinates")
            x1, y1, x2, y2 = points
            points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        shapes.add((layer, keyword.lower(), points))


def read_pin(reader, macro):
    name = reader.take()
    pin = Pin(name)
    while True:
        keyword = reader.take()
        if keyword == "END":
            if reader.take() != name:
                raise reader.error(f"PIN {name} is not closed by END {name}")
            break
        if keyword == "PORT":
            read_shapes(reader, pin.shapes, set())
            continue
        words = reader.statement()
        if keyword == "DIRECTION":
            pin.direction = " ".join(words)
        elif keyword == "USE":
            pin.use = " ".join(words)
    if name in macro.pins:
        raise reader.error(f"PIN {name} is given twice")
    macro.pins[name] = pin


def read_macro(reader, library):
    name = reader.take()
    macro = Macro(name)
    while True:
        keyword = reader.take()
        if keyword == "END":
            if reader.take() != name:
                raise reader.error(f"MACRO {name} is not closed by END {name}")
            break
        if keyword == "PIN":
            read_pin(reader, macro)
        elif keyword == "OBS":
            macro.obs_layers = set()
            read_shapes(reader, set(), macro.obs_layers)
        elif keyword == "DENSITY":
            while reader.take() != "END":
                pass
        else:
            words = tuple(normal(word) for word in reader.statement())
            if keyword == "SYMMETRY":
                words = tuple(sorted(words))
            if keyword in OUTLINE_FIELDS:
                macro.outline[keyword] = words
    macro.outline.setdefault("ORIGIN", DEFAULT_ORIGIN)
    library.macros[name] = macro


def read_lef(path):
    try:
        with open(path, encoding="utf-8", errors="strict") as lef:
            text = lef.read()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"cannot read {path}: {error}")
    reader = Reader(text, path)
    library = Library()
    while reader.more():
        keyword = reader.take()
        if keyword == "MACRO":
            read_macro(reader, library)
        elif keyword == "UNITS":
            while True:
                word = reader.take()
                if word == "END":
                    reader.take()
                    break
                words = reader.statement()
                if word == "DATABASE" and words[:1] == ["MICRONS"] and len(words) == 2:
                    library.units = normal(words[1])
        elif keyword == "END":
            if reader.take() == "LIBRARY":
                break
            raise reader.error("END without a block")
        elif keyword in ("SITE", "LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS"):
            name = keyword if keyword == "PROPERTYDEFINITIONS" else reader.take()
            reader.skip_block(name)
        else:
            reader.statement()
    return library


def text_of(words):
    return " ".join(words) if words else "none"


def shape_text(shape):
    layer, kind, points = shape
    coordinates = " ".join(f"{value.normalize():f}" for value in points)
    return f"{layer} {kind} ({coordinates})"


def size_of(shape):
    x1, y1, x2, y2 = shape[2]
    return (x2 - x1, y2 - y1)


def shape_changes(reference, candidate):
    missing = sorted(reference - candidate, key=shape_text)
    extra = sorted(candidate - reference, key=shape_text)
    changes = []

    # pair a shape with its copy on another layer
    for shape in list(missing):
        match = next((other for other in extra if other[1:] == shape[1:]), None)
        if match:
            changes.append(f"{shape_text(shape)} moved to layer {match[0]}")
            missing.remove(shape)
            extra.remove(match)

    # pair rectangles of one size on one layer
    for shape in list(missing):
        if shape[1] != "rect":
            continue
        match = next((other for other in extra if other[:2] == shape[:2] and size_of(other) == size_of(shape)), None)
        if match:
            coordinates = " ".join(f"{value.normalize():f}" for value in match[2])
            changes.append(f"{shape_text(shape)} moved to ({coordinates})")
            missing.remove(shape)
            extra.remove(match)

    changes += [f"{shape_text(shape)} missing in candidate" for shape in missing]
    changes += [f"extra {shape_text(shape)} in candidate" for shape in extra]
    return changes


def compare(reference, candidate, units):
    failures = []

    def fail(line):
        failures.append(line)
        print(f"FAIL {line}", flush=True)

    # compare units and outline
    print(f"compare_lefs: {units[0] or 'no'} and {units[1] or 'no'} database units per micron", flush=True)
    if units[0] != units[1]:
        fail(f"units: DATABASE MICRONS {units[0] or 'none'} changed to {units[1] or 'none'}")
    for field in OUTLINE_FIELDS:
        before = reference.outline.get(field)
        after = candidate.outline.get(field)
        print(f"compare_lefs: {field} {text_of(before)} / {text_of(after)}", flush=True)
        if before != after:
            fail(f"macro {reference.name}: {field} {text_of(before)} changed to {text_of(after)}")

    # compare pin names
    print(f"compare_lefs: {len(reference.pins)} pins in the reference, {len(candidate.pins)} in the candidate",
          flush=True)
    missing = sorted(set(reference.pins) - set(candidate.pins))
    extra = sorted(set(candidate.pins) - set(reference.pins))
    for name in list(missing):
        pin = reference.pins[name]
        match = next((other for other in extra
                      if (candidate.pins[other].direction, candidate.pins[other].use, candidate.pins[other].shapes)
                      == (pin.direction, pin.use, pin.shapes)), None)
        if match:
            fail(f"pin {name}: renamed to {match}")
            missing.remove(name)
            extra.remove(match)
    for name in missing:
        fail(f"pin {name}: missing in candidate")
    for name in extra:
        fail(f"pin {name}: not in reference")

    # compare each common pin
    shapes = 0
    common = sorted(set(reference.pins) & set(candidate.pins))
    for name in common:
        before = reference.pins[name]
        after = candidate.pins[name]
        shapes += len(before.shapes)
        if before.direction != after.direction:
            fail(f"pin {name}: DIRECTION {before.direction} changed to {after.direction}")
        if before.use != after.use:
            fail(f"pin {name}: USE {before.use} changed to {after.use}")
        for change in shape_changes(before.shapes, after.shapes):
            fail(f"pin {name}: {change}")
    print(f"compare_lefs: {len(common)} common pins, {shapes} reference shapes compared", flush=True)

    # compare obstruction layers only
    before = reference.obs_layers
    after = candidate.obs_layers
    if before is None and after is None:
        print("compare_lefs: OBS in neither LEF", flush=True)
    elif before is None or after is None:
        fail(f"obs: OBS only in the {'candidate' if before is None else 'reference'}")
    else:
        print(f"compare_lefs: OBS layers {' '.join(sorted(before))} / {' '.join(sorted(after))}", flush=True)
        for layer in sorted(before - after):
            fail(f"obs: layer {layer} missing in candidate")
        for layer in sorted(after - before):
            fail(f"obs: extra layer {layer} in candidate")

    return failures, len(common), shapes


def load(role, path, macro_name):
    print(f"compare_lefs: reading {role} {path}", flush=True)
    library = read_lef(path)
    if macro_name is None:
        if len(library.macros) != 1:
            raise LefError(f"{path} holds {len(library.macros)} macros, so --macro must name one")
        macro_name = next(iter(library.macros))
    if macro_name not in library.macros:
        raise LefError(f"no MACRO {macro_name} in {path}")
    macro = library.macros[macro_name]
    if not macro.pins:
        raise LefError(f"MACRO {macro_name} in {path} has no pins")
    if not any(pin.shapes for pin in macro.pins.values()):
        raise LefError(f"MACRO {macro_name} in {path} has no pin shapes")
    return library, macro


def main():
    parser = argparse.ArgumentParser(description="Check that an abstract LEF can replace another one.")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    parser.add_argument("--macro", help="macro to compare (default: the reference's only macro)")
    arguments = parser.parse_args()

    # read both files before giving up, so that every unreadable one is named
    loaded = {}
    macro_name = arguments.macro
    for role, path in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        try:
            loaded[role] = load(role, path, macro_name)
            macro_name = macro_name or loaded[role][1].name
        except LefError as error:
            print(f"FAIL {role}: {error}", flush=True)
    if len(loaded) != 2:
        print("compare_lefs: no comparison made", flush=True)
        return 2

    (reference_library, reference), (candidate_library, candidate) = loaded["reference"], loaded["candidate"]
    failures, pins, shapes = compare(reference, candidate, (reference_library.units, candidate_library.units))
    if failures:
        print(f"compare_lefs: {len(failures)} differences, {arguments.candidate} cannot replace {arguments.reference}",
              flush=True)
        return 1
    print(f"PASS {reference.name}: outline ({', '.join(OUTLINE_FIELDS)}), {pins} pins and {shapes} pin shapes "
          f"equal, OBS on the same {len(reference.obs_layers or ())} layers", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
