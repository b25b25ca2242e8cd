#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# Blocks that hold statements of their own and end with END and their keyword
NAMED_BLOCKS = ("UNITS", "PROPERTYDEFINITIONS")
GEOMETRY = ("RECT", "POLYGON", "PATH", "VIA", "WIDTH")

results = []


def report(detail, passed):
    results.append(bool(passed))
    print(f"handoff drop-in: {detail}: {'PASS' if passed else 'FAIL'}")


# READING
def tokens(path):
    with open(path, errors="replace") as file:
        text = file.read()
    words = []
    for line in text.splitlines():
        for quoted, word in re.findall(r'("[^"]*")|([^\s"]+)', line):
            if word.startswith("#"):
                break
            words.append(quoted or word)
    return words


def number(word, path):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise ValueError(f"{word} is no number in {path}") from None


def text(value):
    return format(value.normalize(), "f") if isinstance(value, Decimal) else value


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.at = 0
        self.antennas = 0

    def next(self):
        if self.at >= len(self.words):
            raise ValueError(f"{self.path} ends inside a statement")
        self.at += 1
        return self.words[self.at - 1]

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next())
        return tuple(words[:-1])

    def block_end(self, keyword, name):
        word = self.next()
        if word != name:
            raise ValueError(f"{keyword} {name} in {self.path} ends with END {word}")

    def keep(self, statement):
        """Antenna figures are left out of every comparison, and counted."""
        if statement[0].startswith("ANTENNA"):
            self.antennas += 1
            return False
        return True

    def geometry(self):
        """Shapes up to END, each with the layer statement that it stands under."""
        shapes = []
        layer = None
        while True:
            word = self.next()
            if word == "END":
                return shapes
            statement = self.statement(word)
            if statement[0] == "LAYER":
                layer = statement[1:]
            elif statement[0] in GEOMETRY:
                values = statement[1:]
                mask = ()
                if values[:1] == ("MASK",):
                    mask, values = values[:2], values[2:]
                if statement[0] == "RECT":
                    x1, y1, x2, y2 = (number(value, self.path) for value in values)
                    values = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                else:
                    values = tuple(number(value, self.path) if re.match(r"^-?[\d.]+$", value) else value
                                   for value in values)
                if layer is None and statement[0] != "VIA":
                    raise ValueError(f"a {statement[0]} before any LAYER in {self.path}")
                shapes.append((" ".join(layer or ()), statement[0], mask, values))
            elif self.keep(statement):
                shapes.append((" ".join(layer or ()), statement[0], (), statement[1:]))

    def pin(self, name):
        pin = {"DIRECTION": None, "USE": "SIGNAL", "other": [], "ports": []}
        while True:
            word = self.next()
            if word == "END":
                self.block_end("PIN", name)
                pin["ports"].sort()
                pin["other"].sort()
                return pin
            if word == "PORT":
                pin["ports"].append(tuple(sorted(self.geometry())))
                continue
            statement = self.statement(word)
            if statement[0] in ("DIRECTION", "USE"):
                pin[statement[0]] = " ".join(statement[1:])
            elif self.keep(statement):
                pin["other"].append(statement)

    def macro(self, name):
        macro = {"name": name, "SIZE": None, "other": [], "pins": {}, "obstructions": []}
        while True:
            word = self.next()
            if word == "END":
                self.block_end("MACRO", name)
                return macro
            if word == "PIN":
                pin = self.next()
                if pin in macro["pins"]:
                    raise ValueError(f"pin {pin} twice in {self.path}")
                macro["pins"][pin] = self.pin(pin)
            elif word == "OBS":
                macro["obstructions"] += self.geometry()
            else:
                statement = self.statement(word)
                if statement[0] == "SIZE":
                    if len(statement) != 4 or statement[2] != "BY":
                        raise ValueError(f"cannot read SIZE {' '.join(statement[1:])} in {self.path}")
                    macro["SIZE"] = (number(statement[1], self.path), number(statement[3], self.path))
                elif self.keep(statement):
                    macro["other"].append(statement)

    def library(self, design):
        header = []
        macros = {}
        while self.at < len(self.words):
            word = self.next()
            if word == "END":
                if self.next() == "LIBRARY":
                    break
                raise ValueError(f"an END outside any block in {self.path}")
            if word == "MACRO":
                name = self.next()
                macros[name] = self.macro(name)
            elif word in NAMED_BLOCKS:
                block = [word]
                while block[-2:] != ["END", word]:
                    block.append(self.next())
                header.append(tuple(block))
            else:
                statement = self.statement(word)
                if self.keep(statement):
                    header.append(statement)
        if design not in macros:
            raise ValueError(f"no macro {design} in {self.path}")
        if macros[design]["SIZE"] is None:
            raise ValueError(f"macro {design} in {self.path} has no SIZE")
        return header, macros[design]


def read_lef(path, design):
    reader = Reader(path)
    header, macro = reader.library(design)
    return header, macro, reader.antennas


# COMPARISON
def shape_text(shape):
    layer, kind, mask, values = shape
    return " ".join(part for part in (layer, kind, *mask, *(text(value) for value in values)) if part)


def moved(missing, extra):
    """Pairs each missing rectangle with an extra one of the same layer and size, as a move."""
    pairs = []
    extra = list(extra)
    for shape in list(missing):
        layer, kind, mask, values = shape
        if kind != "RECT":
            continue
        size = (values[2] - values[0], values[3] - values[1])
        for other in extra:
            if other[:3] == shape[:3] and (other[3][2] - other[3][0], other[3][3] - other[3][1]) == size:
                pairs.append((shape, other))
                extra.remove(other)
                missing.remove(shape)
                break
    return pairs, missing, extra


def shape_differences(label, reference, candidate, names):
    reference, candidate = Counter(reference), Counter(candidate)
    missing = sorted((reference - candidate).elements())
    extra = sorted((candidate - reference).elements())
    pairs, missing, extra = moved(missing, extra)
    lines = []
    for old, new in pairs:
        shift = " ".join(text(b - a) for a, b in zip(old[3][:2], new[3][:2]))
        lines.append(f"{label} {shape_text(old)} of {names[0]} moved by {shift} um to {shape_text(new)}")
    lines += [f"{label} {shape_text(shape)} of {names[0]} missing in {names[1]}" for shape in missing]
    lines += [f"{label} {shape_text(shape)} of {names[1]} not in {names[0]}" for shape in extra]
    return lines


def compare(reference_path, candidate_path, design, names):
    reference_header, reference, reference_antennas = read_lef(reference_path, design)
    candidate_header, candidate, candidate_antennas = read_lef(candidate_path, design)

    # Outline
    report(f"SIZE {' x '.join(text(value) for value in candidate['SIZE'])} um against "
           f"{' x '.join(text(value) for value in reference['SIZE'])} um of {names[0]}",
           candidate["SIZE"] == reference["SIZE"])

    # Pins
    lines = []
    missing = sorted(set(reference["pins"]) - set(candidate["pins"]))
    extra = sorted(set(candidate["pins"]) - set(reference["pins"]))
    differ = set()
    for name in sorted(set(reference["pins"]) & set(candidate["pins"])):
        old, new = reference["pins"][name], candidate["pins"][name]
        for field in ("DIRECTION", "USE"):
            if old[field] != new[field]:
                lines.append(f"drop-in pin {name}: {field} {new[field]} against {old[field]} of {names[0]}")
                differ.add(name)
        if old["other"] != new["other"]:
            lines.append(f"drop-in pin {name}: statements {new['other']} against {old['other']} of {names[0]}")
            differ.add(name)
        if len(old["ports"]) != len(new["ports"]):
            lines.append(f"drop-in pin {name}: {len(new['ports'])} ports against {len(old['ports'])} of {names[0]}")
            differ.add(name)
        shapes = shape_differences(f"drop-in pin {name}", [shape for port in old["ports"] for shape in port],
                                   [shape for port in new["ports"] for shape in port], names)
        if shapes:
            lines += shapes
            differ.add(name)
    lines += [f"drop-in pin {name} of {names[0]} missing in {names[1]}" for name in missing]
    lines += [f"drop-in pin {name} of {names[1]} not in {names[0]}" for name in extra]
    for line in lines[:20]:
        print(line)
    shapes = sum(len(port) for pin in reference["pins"].values() for port in pin["ports"])
    report(f"{len(reference['pins'])} pins of {names[0]} with {shapes} shapes compared, {len(missing)} missing, "
           f"{len(extra)} extra, {len(differ)} of other direction, use or geometry",
           reference["pins"] and not (missing or extra or differ))

    # Obstructions
    lines = shape_differences("drop-in OBS", reference["obstructions"], candidate["obstructions"], names)
    for line in lines[:20]:
        print(line)
    layers = len({shape[0] for shape in reference["obstructions"]})
    report(f"{len(reference['obstructions'])} OBS rectangles of {names[0]} on {layers} layers compared against "
           f"{len(candidate['obstructions'])}, {len(lines)} differ",
           reference["obstructions"] and not lines)

    # The rest must be equal too, antenna figures apart
    others = [f"header {' '.join(statement)}" for statement in
              sorted(set(reference_header) ^ set(candidate_header))]
    others += [f"macro {' '.join(statement)}" for statement in
               sorted(set(reference["other"]) ^ set(candidate["other"]))]
    for line in others[:10]:
        print(f"drop-in statement in only one of the two: {line}")
    report(f"{len(reference_header)} header and {len(reference['other'])} macro statements compared, {len(others)} "
           f"in only one; antenna statements left out: {candidate_antennas} in {names[1]}, {reference_antennas} in "
           f"{names[0]}", not others)


def main():
    parser = argparse.ArgumentParser(description="Compares a drop-in LEF abstract with the one that it replaces.")
    parser.add_argument("candidate", help="the new revision's LEF")
    parser.add_argument("reference", help="the LEF of the revision that it replaces")
    parser.add_argument("--design", required=True)
    parser.add_argument("--names", nargs=2, metavar=("REFERENCE", "CANDIDATE"),
                        help="names of the two revisions in the messages; default the folders' names")
    args = parser.parse_args()
    names = args.names or [os.path.basename(os.path.dirname(os.path.abspath(path)))
                           for path in (args.reference, args.candidate)]
    try:
        compare(args.reference, args.candidate, args.design, names)
    except (OSError, ValueError) as error:
        report(f"cannot compare {args.candidate} with {args.reference} ({error})", False)
    failed = results.count(False)
    verdict = "PASS" if results and not failed else "FAIL"
    print(f"handoff drop-in {args.candidate} against {args.reference}: {len(results)} checks, {failed} failed: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
