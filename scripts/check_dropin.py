# ----------------------------------------------------------------------
# check_dropin.py
# LEF abstract of a stepping against its slot's
# ----------------------------------------------------------------------

import argparse
import re
import sys
from decimal import Decimal
from pathlib import Path


def fail(message):
    print(f"DROP-IN ERROR: {message}")
    sys.exit(2)


# ----------------------------------------------------------------------
# Reading the abstract
# ----------------------------------------------------------------------

NUMBER = re.compile(r"^-?(\d+(\.\d*)?|\.\d+)([eE][-+]?\d+)?$")


class Reader:
    def __init__(self, path):
        self.path = path
        try:
            text = path.read_text(encoding="latin-1")
        except OSError as error:
            fail(f"{path} is unreadable: {error.strerror}")
        self.lines = []
        for number, line in enumerate(text.splitlines(), start=1):
            words = line.split("#", 1)[0].split()
            if words:
                self.lines.append((number, words))
        self.position = 0

    def next(self, where):
        if self.position >= len(self.lines):
            fail(f"{self.path} ends inside {where}")
        line = self.lines[self.position]
        self.position += 1
        return line

    def error(self, number, words, where):
        fail(f"{self.path} line {number}: cannot read '{' '.join(words)}' in {where}")

    def numbers(self, number, words, where):
        if not all(NUMBER.match(word) for word in words):
            self.error(number, words, where)
        return tuple(Decimal(word).normalize() for word in words)


# A statement line ends with its own semicolon
def statement(reader, number, words, where):
    if words[-1] != ";":
        reader.error(number, words, where)
    return words[:-1]


def read_geometry(reader, number, words, where, layer, shapes):
    body = statement(reader, number, words, where)
    keyword = body[0]
    if keyword == "LAYER":
        if len(body) < 2:
            reader.error(number, words, where)
        return body[1]
    if keyword in ("RECT", "POLYGON"):
        if layer is None:
            reader.error(number, words, where)
        values = body[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        points = reader.numbers(number, values, where)
        if keyword == "RECT" and len(points) != 4 or keyword == "POLYGON" and (len(points) < 6 or len(points) % 2):
            reader.error(number, words, where)
        if keyword == "RECT":
            x1, y1, x2, y2 = points
            points = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        shapes.append((layer, keyword, points))
        return layer
    reader.error(number, words, where)


def read_pin(reader, name):
    where = f"PIN {name}"
    pin = {"DIRECTION": None, "USE": None, "ports": 0, "shapes": []}
    while True:
        number, words = reader.next(where)
        keyword = words[0]
        if keyword == "END":
            if words[1:] != [name]:
                reader.error(number, words, where)
            pin["shapes"].sort()
            return pin
        if keyword == "PORT":
            if len(words) != 1:
                reader.error(number, words, where)
            pin["ports"] += 1
            layer = None
            while True:
                number, words = reader.next(f"{where} PORT")
                if words == ["END"]:
                    break
                if words[0] == "CLASS":
                    statement(reader, number, words, f"{where} PORT")
                    continue
                layer = read_geometry(reader, number, words, f"{where} PORT", layer, pin["shapes"])
            continue
        body = statement(reader, number, words, where)
        if keyword in ("DIRECTION", "USE") and len(body) >= 2:
            pin[keyword] = " ".join(body[1:])
        elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
            # Read, but not compared: a parent binds to a pin by its
            # name, direction, use and shapes
            pass
        else:
            reader.error(number, words, where)


def read_obstructions(reader):
    layers = set()
    layer = None
    shapes = []
    while True:
        number, words = reader.next("OBS")
        if words == ["END"]:
            return layers
        layer = read_geometry(reader, number, words, "OBS", layer, shapes)
        layers.add(layer)


def read_macro(reader, name):
    where = f"MACRO {name}"
    macro = {"name": name, "pins": {}, "obstructions": set(), "items": {}}
    while True:
        number, words = reader.next(where)
        keyword = words[0]
        if keyword == "END":
            if words[1:] != [name]:
                reader.error(number, words, where)
            return macro
        if keyword == "PIN":
            if len(words) != 2 or words[1] in macro["pins"]:
                reader.error(number, words, where)
            macro["pins"][words[1]] = read_pin(reader, words[1])
            continue
        if keyword == "OBS":
            if len(words) != 1:
                reader.error(number, words, where)
            macro["obstructions"] |= read_obstructions(reader)
            continue
        body = statement(reader, number, words, where)
        if keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE") and len(body) >= 2:
            macro["items"][keyword] = " ".join(body[1:])
        elif keyword == "SIZE" and len(body) == 4 and body[2] == "BY":
            width, height = reader.numbers(number, [body[1], body[3]], where)
            macro["items"][keyword] = f"{width} BY {height}"
        else:
            reader.error(number, words, where)


# Only the macro is read. The header and the units, and any technology
# sections, do not take part in the comparison.
def read_abstract(path):
    if not path.is_file():
        fail(f"{path} is missing")
    reader = Reader(path)
    macros = []
    while reader.position < len(reader.lines):
        number, words = reader.next("the library")
        if words[0] == "MACRO":
            if len(words) != 2:
                reader.error(number, words, "the library")
            macros.append(read_macro(reader, words[1]))
    if not macros:
        fail(f"{path} has no MACRO")
    if len(macros) > 1:
        fail(f"{path} has {len(macros)} macros, not the one abstract of a block")
    macro = macros[0]
    for item in ("CLASS", "SIZE"):
        if item not in macro["items"]:
            fail(f"{path}: MACRO {macro['name']} has no {item}")
    for pin_name, pin in macro["pins"].items():
        for item in ("DIRECTION", "USE"):
            if pin[item] is None:
                fail(f"{path}: PIN {pin_name} has no {item}")
    return macro


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def shape_text(shape):
    layer, keyword, points = shape
    return f"{layer} {keyword} {' '.join(str(value) for value in points)}"


def compare(reference, candidate, reference_label, candidate_label):
    differences = []

    if reference["name"] != candidate["name"]:
        differences.append(f"macro: name {reference['name']} in {reference_label}, {candidate['name']} in {candidate_label}")
    for item in sorted(set(reference["items"]) | set(candidate["items"])):
        ours = reference["items"].get(item, "none")
        theirs = candidate["items"].get(item, "none")
        if ours != theirs:
            differences.append(f"macro: {item} {ours} in {reference_label}, {theirs} in {candidate_label}")

    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            differences.append(f"pin {name}: only in {reference_label}")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name}: only in {candidate_label}")
            continue
        ours = reference["pins"][name]
        theirs = candidate["pins"][name]
        for item in ("DIRECTION", "USE"):
            if ours[item] != theirs[item]:
                differences.append(f"pin {name}: {item} {ours[item]} in {reference_label}, {theirs[item]} in {candidate_label}")
        if ours["ports"] != theirs["ports"]:
            differences.append(f"pin {name}: {ours['ports']} ports in {reference_label}, {theirs['ports']} in {candidate_label}")

        # Shapes are compared as multisets, so a repeated rectangle counts
        remaining = list(theirs["shapes"])
        missing = []
        for shape in ours["shapes"]:
            if shape in remaining:
                remaining.remove(shape)
            else:
                missing.append(shape)
        for shape in missing:
            differences.append(f"pin {name}: shape {shape_text(shape)} only in {reference_label}")
        for shape in remaining:
            differences.append(f"pin {name}: shape {shape_text(shape)} only in {candidate_label}")

    for layer in sorted(reference["obstructions"] - candidate["obstructions"]):
        differences.append(f"obstruction: layer {layer} only in {reference_label}")
    for layer in sorted(candidate["obstructions"] - reference["obstructions"]):
        differences.append(f"obstruction: layer {layer} only in {candidate_label}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Fails unless a LEF abstract has its slot's size, class, pins, shapes and obstruction layers.")
    parser.add_argument("reference", type=Path, help="abstract of the level that holds the slot")
    parser.add_argument("candidate", type=Path, help="abstract of the level that replaces it")
    parser.add_argument("--labels", nargs=2, default=("A0", "C0"), metavar=("REFERENCE", "CANDIDATE"),
                        help="names of the two levels in the report")
    arguments = parser.parse_args()
    reference_label, candidate_label = arguments.labels

    reference = read_abstract(arguments.reference)
    candidate = read_abstract(arguments.candidate)
    differences = compare(reference, candidate, reference_label, candidate_label)
    for line in differences:
        print(line)

    if differences:
        print(f"DROP-IN FAIL: {len(differences)} differences between {arguments.reference} ({reference_label}) "
              f"and {arguments.candidate} ({candidate_label})")
        sys.exit(1)
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    print(f"DROP-IN PASS: {arguments.candidate} ({candidate_label}) matches {arguments.reference} ({reference_label}): "
          f"SIZE {reference['items']['SIZE']}, {len(reference['pins'])} pins, {shapes} pin shapes, "
          f"obstructions on {len(reference['obstructions'])} layers")


if __name__ == "__main__":
    main()
