#!/usr/bin/env python3
"""Compares the footprint of two LEF abstracts of crx, or writes a copy with one pin moved.

usage: footprint.py compare REFERENCE_LEF LEF
       footprint.py move LEF PIN OUT_LEF
"""

import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# One routing track along the edge. Signal pins are Metal2 on the north and
# south edges and Metal3 on the east and west edges.
track_pitch = {"Metal2": Decimal("0.48"), "Metal3": Decimal("0.42")}
differences_shown = 10


class LefError(Exception):
    pass


def plain(value):
    return format(value.normalize(), "f")


# tokens with their line numbers
def tokenize(path):
    tokens = []
    try:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                for word in line.split("#", 1)[0].split():
                    tokens.append((word, number))
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def where(self):
        if self.position < len(self.tokens):
            return f"{self.path}:{self.tokens[self.position][1]}"
        return f"{self.path}: end of file"

    def error(self, message):
        raise LefError(f"{self.where()}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            self.error("unexpected end of file")
        return self.tokens[self.position][0]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            self.error(f"expected {expected}, found {word}")
        self.position += 1
        return word

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def number(self, word):
        try:
            value = Decimal(word)
        except InvalidOperation:
            self.error(f"expected a number, found {word}")
        if not value.is_finite():
            self.error(f"expected a number, found {word}")
        return value

    def numbers(self, words, count, what):
        if len(words) != count:
            self.error(f"{what} takes {count} numbers, found {' '.join(words) or 'none'}")
        return tuple(self.number(word) for word in words)

    def rect(self):
        self.take("RECT")
        x1, y1, x2, y2 = self.numbers(self.statement(), 4, "RECT")
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def layer(self):
        self.take("LAYER")
        words = self.statement()
        if len(words) != 1:
            self.error(f"LAYER with options is not expected: {' '.join(words)}")
        return words[0]


# A PORT holds LAYER and RECT statements alone. Anything else (POLYGON, VIA,
# MASK, CLASS) is refused rather than skipped, so that no shape goes uncompared.
def read_port(reader):
    reader.take("PORT")
    shapes = []
    layer = None
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            break
        if word == "LAYER":
            layer = reader.layer()
        elif word == "RECT":
            if layer is None:
                reader.error("RECT before any LAYER")
            shapes.append((layer,) + reader.rect())
        else:
            reader.error(f"unexpected {word} in a PORT")
    if not shapes:
        reader.error("PORT without shapes")
    return tuple(sorted(shapes))


def read_pin(reader):
    reader.take("PIN")
    name = reader.take()
    pin = {"name": name, "ports": []}
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            reader.take(name)
            break
        if word in ("DIRECTION", "USE", "SHAPE"):
            if word in pin:
                reader.error(f"second {word} in pin {name}")
            reader.take()
            words = reader.statement()
            if len(words) != 1:
                reader.error(f"{word} of pin {name} is {' '.join(words)}")
            pin[word] = words[0]
        elif word == "PORT":
            pin["ports"].append(read_port(reader))
        else:
            reader.error(f"unexpected {word} in pin {name}")
    for required in ("DIRECTION", "USE"):
        if required not in pin:
            reader.error(f"pin {name} has no {required}")
    if not pin["ports"]:
        reader.error(f"pin {name} has no PORT")
    return pin


# Obstructions are read to the end, so that the file parses as a whole, and
# counted, but never compared.
def read_obstructions(reader):
    reader.take("OBS")
    count = 0
    layer = None
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            return count
        if word == "LAYER":
            layer = reader.layer()
        elif word == "RECT":
            if layer is None:
                reader.error("RECT before any LAYER")
            reader.rect()
            count += 1
        else:
            reader.error(f"unexpected {word} in OBS")


def read_macro(reader):
    reader.take("MACRO")
    name = reader.take()
    macro = {"name": name, "pins": {}, "order": [], "obstructions": 0, "header": {}}
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            reader.take(name)
            break
        if word == "PIN":
            pin = read_pin(reader)
            if pin["name"] in macro["pins"]:
                reader.error(f"second pin {pin['name']}")
            macro["pins"][pin["name"]] = pin
            macro["order"].append(pin["name"])
        elif word == "OBS":
            macro["obstructions"] += read_obstructions(reader)
        elif word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            if word in macro["header"]:
                reader.error(f"second {word} in macro {name}")
            reader.take()
            words = reader.statement()
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    reader.error(f"SIZE is {' '.join(words)}")
                words = [plain(reader.number(words[0])), "BY", plain(reader.number(words[2]))]
            elif word == "ORIGIN":
                words = [plain(value) for value in reader.numbers(words, 2, "ORIGIN")]
            macro["header"][word] = " ".join(words)
        else:
            reader.error(f"unexpected {word} in macro {name}")
    # LEF's default origin, so that a writer that states it compares equal
    macro["header"].setdefault("ORIGIN", "0 0")
    if "SIZE" not in macro["header"]:
        reader.error(f"macro {name} has no SIZE")
    if not macro["pins"]:
        reader.error(f"macro {name} has no pins")
    return macro


def read_lef(path):
    reader = Reader(path)
    macros = []
    while reader.position < len(reader.tokens):
        word = reader.peek()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.take()
            reader.statement()
        elif word == "UNITS":
            reader.take()
            while reader.peek() != "END":
                if reader.peek() != "DATABASE":
                    reader.error(f"unexpected {reader.peek()} in UNITS")
                reader.take()
                reader.take("MICRONS")
                reader.numbers(reader.statement(), 1, "DATABASE MICRONS")
            reader.take("END")
            reader.take("UNITS")
        elif word == "MACRO":
            macros.append(read_macro(reader))
        elif word == "END":
            reader.take()
            reader.take("LIBRARY")
            if reader.position != len(reader.tokens):
                reader.error("text after END LIBRARY")
            break
        else:
            reader.error(f"unexpected {word}")
    else:
        raise LefError(f"{path}: no END LIBRARY")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, expected one")
    return macros[0]


def is_supply(pin):
    return pin["USE"] in ("POWER", "GROUND")


def text(shape):
    return f"{shape[0]} ({' '.join(plain(value) for value in shape[1:])})"


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def compare_pin(reference, pin):
    notes = []
    for key in ("DIRECTION", "USE", "SHAPE"):
        if reference.get(key) != pin.get(key):
            notes.append(f"{key} {pin.get(key, 'none')}, the reference {reference.get(key, 'none')}")
    if sorted(reference["ports"]) == sorted(pin["ports"]):
        return notes
    wanted = Counter(shape for port in reference["ports"] for shape in port)
    found = Counter(shape for port in pin["ports"] for shape in port)
    missing = sorted((wanted - found).elements())
    extra = sorted((found - wanted).elements())
    if missing:
        notes.append(f"{count(len(missing), 'reference shape')} not found, first {text(missing[0])}")
    if extra:
        notes.append(f"{count(len(extra), 'shape')} not in the reference, first {text(extra[0])}")
    if not missing and not extra:
        notes.append(f"the same shapes in {count(len(pin['ports']), 'PORT')}, the reference in {len(reference['ports'])}")
    return notes


def compare(reference_path, path):
    reference = read_lef(reference_path)
    macro = read_lef(path)
    differences = {}

    # macro items
    notes = []
    if reference["name"] != macro["name"]:
        notes.append(f"named {macro['name']}, the reference {reference['name']}")
    for key in sorted(set(reference["header"]) | set(macro["header"])):
        wanted = reference["header"].get(key, "none")
        found = macro["header"].get(key, "none")
        if wanted != found:
            notes.append(f"{key} {found}, the reference {wanted}")
    if notes:
        differences["macro"] = notes

    # pins in the reference's order, then those that it lacks
    pins = shapes = supply_shapes = 0
    for name in reference["order"]:
        pin = reference["pins"][name]
        if name not in macro["pins"]:
            differences[name] = ["missing"]
            continue
        pins += 1
        for port in pin["ports"]:
            shapes += len(port)
            if is_supply(pin):
                supply_shapes += sum(1 for shape in port if shape[0] == "TopMetal1")
        notes = compare_pin(pin, macro["pins"][name])
        if notes:
            differences[name] = notes
    for name in macro["order"]:
        if name not in reference["pins"]:
            differences[name] = ["not in the reference"]

    # A reference without straps would pass any supply layout.
    if not any(shape[0] == "TopMetal1" for pin in reference["pins"].values() if is_supply(pin)
               for port in pin["ports"] for shape in port):
        differences["reference"] = ["no TopMetal1 shape on a POWER or GROUND pin"]

    compared = f"{pins} pins, {shapes} shapes and {supply_shapes} supply TopMetal1 shapes"
    files = f"reference {reference_path}, checked {path}"
    if differences:
        pins_differing = set(differences) - {"macro", "reference"}
        supplies = [name for name in reference["order"] if is_supply(reference["pins"][name])]
        supplies_differing = sum(1 for name in supplies if name in pins_differing)
        macro_verdict = "macro differs" if "macro" in differences else "macro equal"
        print(f"FAIL footprint: {len(pins_differing)} of {len(reference['pins'])} pins differ"
              f" ({supplies_differing} of {len(supplies)} supply pins), {macro_verdict},"
              f" {compared} compared, {files}")
        for name, notes in list(differences.items())[:differences_shown]:
            print(f"  {name}: {', '.join(notes)}")
        if len(differences) > differences_shown:
            print(f"  and {len(differences) - differences_shown} more")
        return 1
    print(f"PASS footprint: SIZE {reference['header']['SIZE']}, {compared} equal,"
          f" obstructions not compared ({reference['obstructions']} and {macro['obstructions']} rectangles)"
          f" because the core layout may differ, {files}")
    return 0


def move(path, pin_name, out_path):
    macro = read_lef(path)
    if pin_name not in macro["pins"]:
        raise LefError(f"{path} has no pin {pin_name}")
    pin = macro["pins"][pin_name]
    if is_supply(pin):
        raise LefError(f"{pin_name} is a supply pin, not a signal pin")
    width, height = (Decimal(value) for value in macro["header"]["SIZE"].split(" BY "))
    layers = {shape[0] for port in pin["ports"] for shape in port}
    if len(layers) != 1 or not layers <= set(track_pitch):
        raise LefError(f"pin {pin_name} is on {', '.join(sorted(layers))}, expected Metal2 or Metal3")
    layer = layers.pop()
    pitch = track_pitch[layer]
    step_x, step_y = (pitch, Decimal(0)) if layer == "Metal2" else (Decimal(0), pitch)
    for port in pin["ports"]:
        for _, x1, y1, x2, y2 in port:
            on_long_edge = y1 == 0 or y2 == height
            on_short_edge = x1 == 0 or x2 == width
            if (layer == "Metal2" and not on_long_edge) or (layer == "Metal3" and not on_short_edge):
                raise LefError(f"pin {pin_name} on {layer} is not on the edge that it moves along")

    with open(path) as file:
        lines = file.readlines()
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin_name]:
            inside = True
        elif words[:2] == ["END", pin_name]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            match = re.fullmatch(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;\s*)", line)
            if not match:
                raise LefError(f"{path}:{index + 1}: RECT line not understood")
            x1, y1, x2, y2 = (Decimal(value) for value in match.group(2, 3, 4, 5))
            values = (x1 + step_x, y1 + step_y, x2 + step_x, y2 + step_y)
            lines[index] = match.group(1) + " ".join(plain(value) for value in values) + match.group(6)
            moved += 1
    if not moved:
        raise LefError(f"no RECT of pin {pin_name} found in {path}")
    with open(out_path, "w") as file:
        file.write(f"# Written by scripts/footprint.py move from {path}, pin {pin_name} moved by {pitch} um on {layer}\n")
        file.writelines(lines)
    print(f"moved {count(moved, 'shape')} of pin {pin_name} by ({plain(step_x)} {plain(step_y)}) um into {out_path}")
    return 0


def main(arguments):
    try:
        if len(arguments) == 3 and arguments[0] == "compare":
            return compare(arguments[1], arguments[2])
        if len(arguments) == 4 and arguments[0] == "move":
            return move(*arguments[1:])
        print(__doc__.strip(), file=sys.stderr)
        return 2
    except LefError as error:
        check = "footprint-fault" if arguments[0] == "move" else "footprint"
        print(f"FAIL {check}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
