import re

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA_LAYERS = re.compile(r"(?i)via_?(\d)_?(\d)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}

    def core(self):
        if not self.rows:
            raise ValueError("the DEF has no rows")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


class Net:
    def __init__(self, name):
        self.name = name
        self.connections = []
        self.wires = []          # (layer, x0, y0, x1, y1, width or None)
        self.vias = []           # (lower layer, upper layer, x, y)
        self.patches = []        # (layer, x0, y0, x1, y1)


def via_layers(name):
    match = VIA_LAYERS.search(name)
    if not match:
        raise ValueError(f"via {name} does not name its layers")
    return f"M{match.group(1)}", f"M{match.group(2)}"


def parse_route(net, statement, special):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if not words:
        return
    layer = words[0]
    index = 1
    width = None
    if special and index < len(words) and re.fullmatch(r"\d+", words[index]):
        width = int(words[index])
        index += 1
    points = []
    last = None
    while index < len(words):
        word = words[index]
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            index = end + 1
        elif word == "RECT":
            end = words.index(")", index)
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:end])
            x, y = last
            net.patches.append((layer, x + dx0, y + dy0, x + dx1, y + dy1))
            index = end + 1
        elif word in ("TAPER", "VIRTUAL", "+", "SHAPE", "STRIPE", "FOLLOWPIN", "RING", "COREWIRE",
                      "BLOCKWIRE", "PADRING", "BLOCKAGEWIRE", "FILLWIRE", "DRCFILL", "IOWIRE"):
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif word.startswith("DO") or word == "BY" or word == "STEP":
            raise ValueError(f"net {net.name}: via arrays are not read: {statement}")
        else:
            lower, upper = via_layers(word)
            if last is None:
                raise ValueError(f"net {net.name}: via without a point: {statement}")
            net.vias.append((lower, upper, last[0], last[1]))
            index += 1
    for start, end in zip(points, points[1:]):
        net.wires.append((layer, min(start[0], end[0]), min(start[1], end[1]),
                          max(start[0], end[0]), max(start[1], end[1]), width))


def read_def(path):
    layout = Layout()
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout.dbu = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for pair in POINT.findall(stripped) for value in pair]
                    layout.die = tuple(values[:4])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    layout.rows.append((x, y, x + count * step, y + 270))
                elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) ", stripped):
                    section = stripped.split()[0]
                    statement = ""
                continue
            if stripped == f"END {section}":
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                words = text.split()
                placed = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                if placed:
                    layout.components[words[1]] = (words[2], int(placed.group(2)), int(placed.group(3)),
                                                   placed.group(4))
            elif section == "PINS":
                name = text.split()[1]
                shapes = [(match.group(1), *(int(value) for value in match.group(2, 3, 4, 5)))
                          for match in re.finditer(r"\+ LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                                   r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
                placed = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                if placed is None or placed.group(4) != "N":
                    raise ValueError(f"pin {name} is not placed in orientation N")
                x, y = int(placed.group(2)), int(placed.group(3))
                layout.pins[name] = [(layer, x + x0, y + y0, x + x1, y + y1)
                                     for layer, x0, y0, x1, y1 in shapes]
            else:
                special = section == "SPECIALNETS"
                body = text.rstrip(";")
                head, _, routes = body.partition("+ ROUTED")
                name = head.split()[1]
                net = Net(name)
                net.connections = CONNECTION.findall(head.split("+")[0][len(name) + 2:])
                if routes:
                    routes = re.split(r"\s\+\s(?:ROUTED|FIXED|COVER|SHIELD)\s", " " + routes + " ")
                    for block in routes:
                        block = re.split(r"\s\+\s(?:USE|SOURCE|WEIGHT|PROPERTY)\b", block)[0]
                        for part in re.split(r"\bNEW\b", block):
                            parse_route(net, part.strip(), special)
                (layout.special if special else layout.nets)[name] = net
    if layout.dbu is None or layout.die is None:
        raise ValueError(f"{path}: no units or die area")
    if not layout.nets:
        raise ValueError(f"{path}: no nets")
    return layout


def read_macro(path, name):
    size = None
    pins = {}
    macro = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != name:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                pins.setdefault(pin, []).append((layer, *(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
                layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                break
    if size is None:
        raise ValueError(f"{path}: no macro {name}")
    return size, pins


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif words and words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes
