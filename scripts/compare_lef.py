#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from dataclasses import dataclass, field
from decimal import Decimal, InvalidOperation

HEADER_KEYWORDS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID",
                   "NAMESCASESENSITIVE", "CLEARANCEMEASURE", "USEMINSPACING"}
SUPPLY_USES = {"POWER", "GROUND"}
DIFFERENCES_SHOWN = 20
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


class LefError(Exception):
    pass


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    properties: list = field(default_factory=list)
    ports: int = 0
    shapes: Counter = field(default_factory=Counter)


@dataclass
class Macro:
    name: str
    properties: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    obstructions: Counter = field(default_factory=Counter)


# TOKENS
def read_tokens(path):
    tokens = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                tokens.append((token, number))
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = read_tokens(path)
        self.index = 0

    def at_end(self):
        return self.index >= len(self.tokens)

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position][0] if position < len(self.tokens) else None

    def line(self):
        position = min(self.index, len(self.tokens) - 1)
        return self.tokens[position][1] if self.tokens else 0

    def fail(self, message):
        raise LefError(f"{self.path}:{self.line()}: {message}")

    def take(self):
        if self.at_end():
            self.fail("unexpected end of file")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def statement(self):
        words = []
        while True:
            token = self.take()
            if token == ";":
                return words
            words.append(token)

    def end(self, name):
        self.take()
        if self.peek() != name:
            self.fail(f"expected END {name}, found END {self.peek()}")
        self.take()


# NUMBERS
def number(reader, text):
    try:
        value = Decimal(text)
    except InvalidOperation:
        reader.fail(f"'{text}' is not a number")
    if not value.is_finite():
        reader.fail(f"'{text}' is not a number")
    return value.normalize()


def numbers(reader, words):
    return tuple(number(reader, word) for word in words)


def normalized_words(reader, words):
    return " ".join(text_of(number(reader, word)) if re.fullmatch(r"[-+]?[\d.]+", word) else word
                    for word in words)


def text_of(value):
    if isinstance(value, Decimal):
        return format(value, "f")
    if isinstance(value, tuple):
        return " ".join(text_of(item) for item in value)
    return str(value)


# GEOMETRY
def mask_prefix(reader, words):
    if words and words[0] == "MASK":
        if len(words) < 2:
            reader.fail("MASK without a number")
        return ("MASK", words[1]), words[2:]
    return (), words


def canonical_polygon(points):
    candidates = []
    for ordered in (points, points[::-1]):
        for start in range(len(ordered)):
            candidates.append(ordered[start:] + ordered[:start])
    return min(candidates)


def geometry(reader):
    shapes = Counter()
    classes = []
    layer = None
    while True:
        keyword = reader.peek()
        if keyword is None:
            reader.fail("geometry without END")
        if keyword == "END":
            reader.take()
            return shapes, classes
        words = reader.statement()
        if keyword == "LAYER":
            if len(words) < 2:
                reader.fail("LAYER without a name")
            layer = normalized_words(reader, words[1:])
            continue
        if keyword == "CLASS" and len(words) == 2:
            classes.append(" ".join(words))
            continue
        if keyword not in ("RECT", "POLYGON", "VIA"):
            reader.fail(f"unexpected {keyword} in a geometry")
        mask, values = mask_prefix(reader, words[1:])
        if keyword == "VIA":
            if len(values) != 3:
                reader.fail("VIA needs a point and a name")
            shapes[("", ("VIA",) + mask + numbers(reader, values[:2]) + (values[2],))] += 1
            continue
        if layer is None:
            reader.fail(f"{keyword} before any LAYER")
        coordinates = numbers(reader, values)
        if keyword == "RECT":
            if len(coordinates) != 4:
                reader.fail("RECT needs four numbers")
            x1, y1, x2, y2 = coordinates
            shape = ("RECT",) + mask + (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        else:
            if len(coordinates) < 6 or len(coordinates) % 2:
                reader.fail("POLYGON needs three or more points")
            points = [coordinates[index:index + 2] for index in range(0, len(coordinates), 2)]
            shape = ("POLYGON",) + mask + tuple(canonical_polygon(points))
        shapes[(layer, shape)] += 1


# PIN
def parse_pin(reader, macro):
    reader.take()
    name = reader.take()
    if name in macro.pins:
        reader.fail(f"pin {name} defined twice")
    pin = Pin(name)
    while True:
        keyword = reader.peek()
        if keyword == "END":
            reader.end(name)
            break
        if keyword == "PORT":
            reader.take()
            shapes, classes = geometry(reader)
            pin.shapes += shapes
            pin.properties += [f"PORT {text}" for text in classes]
            pin.ports += 1
            continue
        words = reader.statement()
        if keyword == "DIRECTION" and len(words) in (2, 3):
            pin.direction = " ".join(words[1:])
        elif keyword == "USE" and len(words) == 2:
            pin.use = words[1]
        elif (keyword == "SHAPE" and len(words) == 2) or keyword.startswith("ANTENNA"):
            pin.properties.append(normalized_words(reader, words))
        else:
            reader.fail(f"unexpected statement in pin {name}: {' '.join(words)}")
    pin.properties.sort()
    macro.pins[name] = pin


# MACRO
def macro_statement(reader, macro):
    line = reader.line()
    words = reader.statement()
    keyword = words[0]
    arguments = words[1:]
    if keyword == "CLASS" and 1 <= len(arguments) <= 2:
        value = " ".join(arguments)
    elif keyword == "FOREIGN" and 1 <= len(arguments) <= 4:
        value = normalized_words(reader, arguments)
    elif keyword == "ORIGIN" and len(arguments) == 2:
        value = text_of(numbers(reader, arguments))
    elif keyword == "SIZE" and len(arguments) == 3 and arguments[1] == "BY":
        value = text_of(numbers(reader, arguments[0::2])).replace(" ", " BY ")
    elif keyword == "SYMMETRY" and arguments:
        value = " ".join(sorted(arguments))
    elif keyword == "SITE" and len(arguments) == 1:
        value = arguments[0]
    else:
        raise LefError(f"{reader.path}:{line}: unparsable statement in MACRO: {' '.join(words)}")
    if keyword in macro.properties:
        raise LefError(f"{reader.path}:{line}: {keyword} given twice")
    macro.properties[keyword] = value


def parse_macro(reader):
    reader.take()
    macro = Macro(reader.take())
    while True:
        keyword = reader.peek()
        if keyword is None:
            reader.fail(f"MACRO {macro.name} without END")
        if keyword == "END":
            reader.end(macro.name)
            break
        if keyword == "PIN":
            parse_pin(reader, macro)
        elif keyword == "OBS":
            reader.take()
            shapes, classes = geometry(reader)
            if classes:
                reader.fail("CLASS in an obstruction")
            macro.obstructions += shapes
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro_statement(reader, macro)
        else:
            reader.fail(f"unparsable statement in MACRO {macro.name}: {keyword}")
    macro.properties.setdefault("ORIGIN", "0 0")
    return macro


# FILE
def parse_lef(path):
    reader = Reader(path)
    header = Counter()
    macros = []
    while not reader.at_end():
        keyword = reader.peek()
        if keyword == "MACRO":
            macros.append(parse_macro(reader))
        elif keyword == "END" and reader.peek(1) == "LIBRARY":
            break
        elif keyword == "UNITS":
            reader.take()
            while reader.peek() != "END":
                header[" ".join(["UNITS"] + reader.statement())] += 1
            reader.end("UNITS")
        elif keyword in HEADER_KEYWORDS:
            header[" ".join(reader.statement())] += 1
        else:
            reader.take()
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} MACRO sections, expected one")
    if not macros[0].pins:
        raise LefError(f"{path}: MACRO {macros[0].name} has no pins")
    return header, macros[0]


# COMPARISON
def counter_differences(label, reference, candidate):
    found = []
    for item, count in sorted((reference - candidate).items(), key=str):
        found.append(f"{label}: {shape_text(item)} {times(count)}missing from the candidate")
    for item, count in sorted((candidate - reference).items(), key=str):
        found.append(f"{label}: {shape_text(item)} {times(count)}only in the candidate")
    return found


def shape_text(item):
    if isinstance(item, tuple):
        layer, shape = item
        return f"{layer} {text_of(shape)}".strip()
    return item


def times(count):
    return f"(x{count}) " if count > 1 else ""


def compare(reference_header, reference, candidate_header, candidate):
    found = counter_differences("header", reference_header, candidate_header)
    if reference.name != candidate.name:
        found.append(f"macro name: {reference.name}, candidate {candidate.name}")
    for keyword in sorted(set(reference.properties) | set(candidate.properties)):
        expected = reference.properties.get(keyword, "none")
        actual = candidate.properties.get(keyword, "none")
        if expected != actual:
            found.append(f"macro {keyword}: {expected}, candidate {actual}")

    for name in sorted(set(reference.pins) - set(candidate.pins)):
        found.append(f"pin {name}: missing from the candidate")
    for name in sorted(set(candidate.pins) - set(reference.pins)):
        found.append(f"pin {name}: only in the candidate")
    for name in sorted(set(reference.pins) & set(candidate.pins)):
        expected = reference.pins[name]
        actual = candidate.pins[name]
        for attribute in ("direction", "use", "ports", "properties"):
            if getattr(expected, attribute) != getattr(actual, attribute):
                found.append(f"pin {name} {attribute}: {getattr(expected, attribute)}, "
                             f"candidate {getattr(actual, attribute)}")
        found += counter_differences(f"pin {name}", expected.shapes, actual.shapes)

    found += counter_differences("obstruction", reference.obstructions, candidate.obstructions)
    return found


def tally(macro):
    supply = [pin for pin in macro.pins.values() if pin.use in SUPPLY_USES]
    signal = [pin for pin in macro.pins.values() if pin.use not in SUPPLY_USES]
    return {
        "pins": len(macro.pins),
        "signal pins": len(signal),
        "supply pins": len(supply),
        "signal pin shapes": sum(sum(pin.shapes.values()) for pin in signal),
        "supply pin shapes": sum(sum(pin.shapes.values()) for pin in supply),
        "obstruction shapes": sum(macro.obstructions.values()),
    }


parser = argparse.ArgumentParser(description="Check that a candidate abstract LEF matches a reference exactly.")
parser.add_argument("reference")
parser.add_argument("candidate")
arguments = parser.parse_args()

try:
    reference_header, reference = parse_lef(arguments.reference)
    candidate_header, candidate = parse_lef(arguments.candidate)
except (LefError, OSError) as error:
    print(f"lef: FAIL, {error}")
    sys.exit(1)

# TABLE
reference_counts = tally(reference)
candidate_counts = tally(candidate)
print(f"{'item':<20} {'reference':>10} {'candidate':>10}")
for item, count in reference_counts.items():
    print(f"{item:<20} {count:>10} {candidate_counts[item]:>10}")

# DIFFERENCES
differences = compare(reference_header, reference, candidate_header, candidate)
for line in differences[:DIFFERENCES_SHOWN]:
    print(line)
if len(differences) > DIFFERENCES_SHOWN:
    print(f"... and {len(differences) - DIFFERENCES_SHOWN} more differences")

if differences:
    print(f"lef: FAIL, {len(differences)} differences from {arguments.reference}")
    sys.exit(1)
shapes = reference_counts["signal pin shapes"] + reference_counts["supply pin shapes"]
print(f"lef: pass, {reference_counts['pins']} pins, {shapes} pin shapes and "
      f"{reference_counts['obstruction shapes']} obstruction shapes as in {arguments.reference}")
