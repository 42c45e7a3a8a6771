import gzip
import re


class FormatError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def statements(handle):
    text = re.sub(r"(?m)^\s*#.*$", "", handle.read())
    for chunk in text.split(";"):
        tokens = chunk.split()
        while len(tokens) >= 2 and tokens[0] == "END" and (tokens[1] in SECTIONS or tokens[1] == "DESIGN"):
            yield tokens[:2]
            tokens = tokens[2:]
        if tokens:
            yield tokens


class Lef:
    def __init__(self):
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def read(self, path):
        with open_text(path) as handle:
            lines = iter([re.sub(r'#[^"]*$', "", line) for line in handle])
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                self._layer(words[1], lines)
            elif words[0] == "VIA" and len(words) >= 2:
                self._via(words[1], lines)
            elif words[0] == "MACRO" and len(words) == 2:
                self._macro(words[1], lines)
            elif words[0] == "SITE" and len(words) == 2:
                for inner in lines:
                    inner_words = inner.replace(";", " ").split()
                    if inner_words[:1] == ["SIZE"]:
                        self.sites[words[1]] = (float(inner_words[1]), float(inner_words[3]))
                    if inner_words[:1] == ["END"]:
                        break

    def _layer(self, name, lines):
        layer = {"type": None, "direction": None, "width": None, "pitch": None}
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                break
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] == "WIDTH" and layer["width"] is None and len(words) == 2:
                layer["width"] = float(words[1])
            elif words[0] == "PITCH" and layer["pitch"] is None:
                layer["pitch"] = float(words[1])
        self.layers[name] = layer

    def _via(self, name, lines):
        shapes = {}
        layer = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                break
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                numbers = [float(word) for word in words[1:5]]
                shapes.setdefault(layer, []).append(tuple(numbers))
        self.vias[name] = shapes

    def _macro(self, name, lines):
        macro = {"class": None, "size": None, "pins": {}, "uses": {}}
        pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1:
                if words[1] == name:
                    break
                if words[1] == pin:
                    pin = None
                continue
            if words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "USE" and pin:
                macro["uses"][pin] = words[1]
        self.macros[name] = macro


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        lef.read(path)
    return lef


class Def:
    def __init__(self):
        self.units = None
        self.design = None
        self.die = None
        self.tracks = []
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.specialnets = {}
        self.rules = {}


SECTIONS = {"VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS",
            "NONDEFAULTRULES", "REGIONS", "GROUPS", "PROPERTYDEFINITIONS", "FILLS",
            "SCANCHAINS", "STYLES", "PINPROPERTIES", "GCELLGRID"}


def read_def(path, want=("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES")):
    design = Def()
    ended = False
    with open_text(path) as handle:
        section = None
        for tokens in statements(handle):
            head = tokens[0]
            if section is None:
                if tokens[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                if head in SECTIONS and len(tokens) <= 2:
                    section = head
                else:
                    _header(design, tokens)
                continue
            if tokens[:2] == ["END", section]:
                section = None
                continue
            if section not in want:
                continue
            if head != "-" or len(tokens) < 2:
                raise FormatError(f"{path}: cannot read '{' '.join(tokens[:6])}' in {section}")
            _section_item(design, section, tokens)
    if not ended:
        raise FormatError(f"{path}: no END DESIGN, the file is cut short")
    if design.units is None:
        raise FormatError(f"{path}: no UNITS DISTANCE MICRONS line")
    return design


def _header(design, tokens):
    head = tokens[0]
    if head == "UNITS" and tokens[1:3] == ["DISTANCE", "MICRONS"]:
        design.units = float(tokens[3])
    elif head == "DESIGN" and len(tokens) > 1:
        design.design = tokens[1]
    elif head == "DIEAREA":
        points = _points(tokens[1:])
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        design.die = (min(xs), min(ys), max(xs), max(ys))
    elif head == "TRACKS":
        design.tracks.append({"axis": tokens[1], "start": float(tokens[2]), "count": int(tokens[4]),
                              "step": float(tokens[6]), "layers": tokens[8:]})
    elif head == "ROW":
        design.rows.append(tokens)


def _points(tokens):
    points = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "(":
            points.append((float(tokens[index + 1]), float(tokens[index + 2])))
            index += 4
        else:
            index += 1
    return points


def _section_item(design, section, tokens):
    name = tokens[1]
    if section == "COMPONENTS":
        item = {"master": tokens[2], "status": None, "at": None, "orient": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER", "UNPLACED") and tokens[index - 1] == "+":
                item["status"] = token
                if token != "UNPLACED":
                    item["at"] = (float(tokens[index + 2]), float(tokens[index + 3]))
                    item["orient"] = tokens[index + 5]
        design.components[name] = item
    elif section == "PINS":
        design.pins[name] = _pin(tokens)
    elif section == "NETS":
        design.nets[name] = _net(tokens, special=False)
    elif section == "SPECIALNETS":
        design.specialnets[name] = _net(tokens, special=True)
    elif section == "VIAS":
        design.vias[name] = tokens[2:]
    elif section == "BLOCKAGES":
        design.blockages.append(_blockage(tokens))
    elif section == "NONDEFAULTRULES":
        widths = {}
        for index, token in enumerate(tokens[:-3]):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = float(tokens[index + 3])
        design.rules[name] = widths


def _pin(tokens):
    pin = {"net": None, "direction": None, "use": None, "ports": []}
    port = None
    index = 2
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token == "NET":
            pin["net"] = following
        elif token == "DIRECTION":
            pin["direction"] = following
        elif token == "USE":
            pin["use"] = following
        elif token == "PORT":
            port = None
        elif token == "LAYER":
            port = {"layer": following, "rect": None, "at": None, "orient": None}
            pin["ports"].append(port)
            rest = tokens[index + 2:]
            if rest and rest[0] == "MASK":
                rest = rest[2:]
            if rest and rest[0] == "SPACING" or rest and rest[0] == "DESIGNRULEWIDTH":
                rest = rest[2:]
            numbers = _points(rest[:8])
            port["rect"] = (numbers[0][0], numbers[0][1], numbers[1][0], numbers[1][1])
        elif token in ("PLACED", "FIXED", "COVER"):
            point = (float(tokens[index + 2]), float(tokens[index + 3]))
            orient = tokens[index + 5]
            for each in pin["ports"]:
                if each["at"] is None:
                    each["at"] = point
                    each["orient"] = orient
        index += 1
    return pin


def pin_shapes(pin):
    shapes = []
    for port in pin["ports"]:
        if port["at"] is None or port["rect"] is None:
            continue
        x, y = port["at"]
        x1, y1, x2, y2 = transform_rect(port["rect"], port["orient"])
        shapes.append((port["layer"], (x + x1, y + y1, x + x2, y + y2)))
    return shapes


def transform_rect(rect, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        if orient in ("N", None):
            turned.append((x, y))
        elif orient == "S":
            turned.append((-x, -y))
        elif orient == "E":
            turned.append((y, -x))
        elif orient == "W":
            turned.append((-y, x))
        elif orient == "FN":
            turned.append((-x, y))
        elif orient == "FS":
            turned.append((x, -y))
        elif orient == "FE":
            turned.append((y, x))
        elif orient == "FW":
            turned.append((-y, -x))
        else:
            raise FormatError(f"unknown orientation {orient}")
    (a, b), (c, d) = turned
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def _blockage(tokens):
    blockage = {"kind": tokens[1], "layer": None, "rects": []}
    if tokens[1] == "LAYER":
        blockage["layer"] = tokens[2]
    index = 0
    while index < len(tokens):
        if tokens[index] == "RECT":
            points = _points(tokens[index + 1:index + 9])
            blockage["rects"].append((points[0][0], points[0][1], points[1][0], points[1][1]))
            index += 9
        else:
            index += 1
    return blockage


ROUTING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def _net(tokens, special):
    net = {"conns": [], "use": None, "paths": [], "rule": None}
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            close = tokens.index(")", index)
            net["conns"].append((tokens[index + 1], tokens[index + 2]))
            index = close + 1
        else:
            raise FormatError(f"net {tokens[1]}: cannot read '{tokens[index]}' among its connections")
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and index + 1 < len(tokens):
            keyword = tokens[index + 1]
            if keyword in ("USE", "NONDEFAULTRULE"):
                net["use" if keyword == "USE" else "rule"] = tokens[index + 2]
                index += 3
                continue
            if keyword in ROUTING_STATUS:
                end = index + 2
                while end < len(tokens) and not (tokens[end] == "+" and end + 1 < len(tokens)
                                                  and tokens[end + 1] in ATTRIBUTES):
                    end += 1
                net["paths"].extend(_split_paths(tokens[index + 2:end], special))
                index = end
                continue
        index += 1
    return net


ATTRIBUTES = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SOURCE", "WEIGHT", "PATTERN",
              "NONDEFAULTRULE", "PROPERTY", "ORIGINAL", "ESTCAP", "XTALK", "FREQUENCY",
              "SHIELDNET", "VOLTAGE", "FIXEDBUMP"}


def _split_paths(tokens, special):
    paths = []
    current = []
    for token in tokens:
        if token == "NEW":
            if current:
                paths.append(current)
            current = []
        else:
            current.append(token)
    if current:
        paths.append(current)
    return [_path(path, special) for path in paths]


def _path(tokens, special):
    path = {"layer": tokens[0], "width": None, "items": [], "shape": None}
    index = 1
    if special and index < len(tokens) and re.fullmatch(r"-?\d+(\.\d+)?", tokens[index]):
        path["width"] = float(tokens[index])
        index += 1
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if tokens[index + 1] == "SHAPE":
                path["shape"] = tokens[index + 2]
            index += 3
        elif token == "(":
            close = tokens.index(")", index)
            fields = tokens[index + 1:close]
            path["items"].append(("point", fields))
            index = close + 1
        elif token in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif token == "TAPER":
            index += 1
        elif token == "RECT":
            close = tokens.index(")", index)
            numbers = [float(number) for number in tokens[index + 2:close]]
            path["items"].append(("rect", numbers))
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index + 1)
            path["items"].append(("virtual", tokens[index + 2:close]))
            index = close + 1
        else:
            path["items"].append(("via", token))
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            if index < len(tokens) and tokens[index] == "DO":
                index += 8
    return path


def via_layers(name, design, lef):
    cache = design.__dict__.setdefault("via_layer_cache", {})
    if name not in cache:
        cache[name] = _via_layers(name, design, lef)
    return cache[name]


def _via_layers(name, design, lef):
    if name in design.vias:
        tokens = design.vias[name]
        if "LAYERS" in tokens:
            at = tokens.index("LAYERS")
            return [tokens[at + 1], tokens[at + 3]]
        found = []
        for index, token in enumerate(tokens[:-1]):
            if token in ("RECT", "POLYGON") and tokens[index + 1] not in found:
                found.append(tokens[index + 1])
        return found
    if name in lef.vias:
        return list(lef.vias[name].keys())
    raise FormatError(f"via {name} is defined neither in the DEF nor in the LEF")


def walk_path(path, design, lef):
    """Yield ('wire', layer, (x1, y1), (x2, y2), width), ('via', name, (x, y)) and ('rect', layer, rect)."""
    layer = path["layer"]
    previous = None
    for kind, value in path["items"]:
        if kind == "point":
            x = float(value[0]) if value[0] != "*" else previous[0]
            y = float(value[1]) if value[1] != "*" else previous[1]
            point = (x, y)
            if previous is not None and point != previous:
                yield ("wire", layer, previous, point, path["width"])
            previous = point
        elif kind == "virtual":
            x = float(value[0]) if value[0] != "*" else previous[0]
            y = float(value[1]) if value[1] != "*" else previous[1]
            previous = (x, y)
        elif kind == "rect":
            if previous is None:
                raise FormatError("RECT before any point in a routing path")
            x1, y1, x2, y2 = value
            yield ("rect", layer, (previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2))
        elif kind == "via":
            if previous is None:
                raise FormatError(f"via {value} before any point in a routing path")
            yield ("via", value, previous)
            routing = [each for each in via_layers(value, design, lef)
                       if lef.layers.get(each, {}).get("type") == "ROUTING"]
            others = [each for each in routing if each != layer]
            if others:
                layer = others[0]


def via_shapes(name, design, lef):
    """Metal and cut rectangles of a via, relative to its origin, by layer."""
    cache = design.__dict__.setdefault("via_cache", {})
    if name not in cache:
        cache[name] = _via_shapes(name, design, lef)
    return cache[name]


def _via_shapes(name, design, lef):
    if name in lef.vias and name not in design.vias:
        return lef.vias[name]
    if name not in design.vias:
        raise FormatError(f"via {name} is defined neither in the DEF nor in the LEF")
    tokens = design.vias[name]
    scale = design.units
    shapes = {}
    if "LAYERS" not in tokens:
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                layer = tokens[index + 1]
                at = index + 2
                if tokens[at] == "+" and tokens[at + 1] == "MASK":
                    at += 3
                points = _points(tokens[at:at + 8])
                shapes.setdefault(layer, []).append(tuple(value / scale for value in (
                    points[0][0], points[0][1], points[1][0], points[1][1])))
                index = at + 8
            else:
                index += 1
        return shapes

    def numbers(keyword, count, default):
        if keyword not in tokens:
            return default
        at = tokens.index(keyword)
        return [float(value) for value in tokens[at + 1:at + 1 + count]]

    bottom, cut, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
    cut_x, cut_y = numbers("CUTSIZE", 2, [0, 0])
    space_x, space_y = numbers("CUTSPACING", 2, [0, 0])
    enclosure = numbers("ENCLOSURE", 4, [0, 0, 0, 0])
    rows, columns = (int(value) for value in numbers("ROWCOL", 2, [1, 1]))
    origin_x, origin_y = numbers("ORIGIN", 2, [0, 0])
    offsets = numbers("OFFSET", 4, [0, 0, 0, 0])
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    cut_rect = (-width / 2, -height / 2, width / 2, height / 2)
    for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
            (bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
        rect = (cut_rect[0] - enclose_x + offset_x, cut_rect[1] - enclose_y + offset_y,
                cut_rect[2] + enclose_x + offset_x, cut_rect[3] + enclose_y + offset_y)
        shapes[layer] = [tuple((value + shift) / scale for value, shift in
                               zip(rect, (origin_x, origin_y, origin_x, origin_y)))]
    shapes[cut] = [tuple((value + shift) / scale for value, shift in
                         zip(cut_rect, (origin_x, origin_y, origin_x, origin_y)))]
    return shapes
