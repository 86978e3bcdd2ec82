# LEF and DEF reading for the floorplan check

import re


class ReadError(Exception):
    pass


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = self.height = None
        self.pins = {}
        self.obstructions = []


class Library:
    def __init__(self):
        self.layers = []
        self.width = {}
        self.pitch = {}
        self.via_layers = {}
        self.sites = {}
        self.macros = {}

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error.strerror}")
        text = re.sub(r'"[^"]*"', '""', text)
        text = re.sub(r"#[^\n]*", "", text)
        tokens = text.split()
        i = 0
        while i < len(tokens):
            word = tokens[i]
            if word == "PROPERTYDEFINITIONS":
                i = block_end(tokens, i + 1, word, path) + 2
            elif word in ("VIARULE", "NONDEFAULTRULE"):
                i = block_end(tokens, i + 2, tokens[i + 1], path) + 2
            elif word in ("LAYER", "VIA", "SITE", "MACRO") and i + 1 < len(tokens):
                name = tokens[i + 1]
                end = block_end(tokens, i + 2, name, path)
                body = tokens[i + 2:end]
                getattr(self, "read_" + word.lower())(name, body)
                i = end + 2
            else:
                i += 1

    def read_layer(self, name, body):
        if value_after(body, "TYPE") != "ROUTING":
            return
        self.layers.append(name)
        self.width.setdefault(name, micron(value_after(body, "WIDTH")))
        self.pitch.setdefault(name, micron(value_after(body, "PITCH")))

    def read_via(self, name, body):
        self.via_layers[name] = {body[k + 1] for k, word in enumerate(body) if word == "LAYER"}

    def read_site(self, name, body):
        k = body.index("SIZE")
        self.sites[name] = (float(body[k + 1]), float(body[k + 3]))

    def read_macro(self, name, body):
        macro = Macro(name)
        k = body.index("CLASS")
        macro.kind = " ".join(body[k + 1:body.index(";", k)])
        k = body.index("SIZE")
        macro.width, macro.height = float(body[k + 1]), float(body[k + 3])
        i = 0
        while i < len(body):
            if body[i] == "PIN":
                pin = body[i + 1]
                end = block_end(body, i + 2, pin, name)
                part = body[i + 2:end]
                macro.pins[pin] = (value_after(part, "USE") or "SIGNAL", shapes(part))
                i = end + 2
            elif body[i] == "OBS":
                end = body.index("END", i)
                macro.obstructions = shapes(body[i + 1:end])
                i = end + 1
            else:
                i += 1
        self.macros[name] = macro

    def routing_index(self, layer):
        return self.layers.index(layer) if layer in self.layers else -1


def block_end(tokens, start, name, where):
    for k in range(start, len(tokens) - 1):
        if tokens[k] == "END" and tokens[k + 1] == name:
            return k
    raise ReadError(f"{where}: no END for {name}")


def value_after(tokens, key):
    for k, word in enumerate(tokens[:-1]):
        if word == key:
            return tokens[k + 1]
    return None


def micron(text):
    return float(text) if text else None


def shapes(tokens):
    found = []
    layer = None
    for k, word in enumerate(tokens):
        if word == "LAYER":
            layer = tokens[k + 1]
        elif word == "RECT":
            values = [value for value in tokens[k + 1:k + 7] if value not in ("MASK",)]
            numbers = [float(value) for value in values if re.fullmatch(r"-?[\d.]+", value)]
            if tokens[k + 1] == "MASK":
                numbers = numbers[1:]
            x1, y1, x2, y2 = numbers[:4]
            found.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return found


# orientations

def place_point(orient, x, y, width, height):
    """A point of a cell in its own frame, moved into the placed bounding box."""
    return {
        "N": (x, y), "S": (width - x, height - y),
        "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def place_box(orient, box, width, height, origin):
    x1, y1 = place_point(orient, box[0], box[1], width, height)
    x2, y2 = place_point(orient, box[2], box[3], width, height)
    return (origin[0] + min(x1, x2), origin[1] + min(y1, y2),
            origin[0] + max(x1, x2), origin[1] + max(y1, y2))


def turn_about_origin(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# DEF

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name, self.master, self.status = name, master, status
        self.x, self.y, self.orient = x, y, orient


class Design:
    """One DEF, in microns. Routed wires are kept only where keep() says so."""

    def __init__(self, library):
        self.library = library
        self.name = None
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = []
        self.blockages = []
        self.connections = {}
        self.wires = []
        self.routed_nets = 0
        self.via_layers = dict(library.via_layers)

    def read(self, path, keep=lambda net, layer, box: False):
        self.keep = keep
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"cannot read DEF {path}: {error.strerror}")
        section = None
        statement = []
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    head = words[0]
                    if head in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "VIAS", "SPECIALNETS"):
                        section = head
                    elif head == "END" and words[1:2] == ["DESIGN"]:
                        break
                    elif words[-1] == ";":
                        self.header(words)
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                if section == "SPECIALNETS":
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    getattr(self, "read_" + section.lower())(statement[1:-1])
                    statement = []
        if self.die is None:
            raise ReadError(f"{path}: no DIEAREA")

    def um(self, text):
        return float(text) / self.units

    def header(self, words):
        if words[0] == "DESIGN":
            self.name = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [self.um(word) for word in words if re.fullmatch(r"-?\d+", word)]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            x, y = self.um(words[3]), self.um(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = self.um(words[11]), self.um(words[12])
            site_width, site_height = self.library.sites[words[2]]
            self.rows.append((x, y, x + (count_x - 1) * step_x + site_width,
                              y + (count_y - 1) * step_y + site_height))
        elif words[0] == "TRACKS":
            start, count, step = self.um(words[2]), int(words[4]), self.um(words[6])
            layers = words[words.index("LAYER") + 1:-1]
            self.tracks.append((words[1], start, count, step, layers))

    def read_vias(self, words):
        layers = {words[k + 1] for k, word in enumerate(words) if word in ("RECT", "POLYGON")}
        if "LAYERS" in words:
            k = words.index("LAYERS")
            layers.update(words[k + 1:k + 4])
        self.via_layers[words[0]] = layers

    def read_components(self, words):
        name, master = words[0], words[1]
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                self.components[name] = Component(name, master, word, self.um(words[k + 2]),
                                                  self.um(words[k + 3]), words[k + 5])
                return
        self.components[name] = Component(name, master, "UNPLACED", 0.0, 0.0, "N")

    def read_pins(self, words):
        name = words[0]
        net = value_after(words, "NET")
        use = value_after(words, "USE") or "SIGNAL"
        ports = [[[], None]]
        k = 1
        while k < len(words):
            word = words[k]
            if word == "PORT" and (ports[-1][0] or ports[-1][1]):
                ports.append([[], None])
            elif word == "LAYER":
                numbers = [self.um(value) for value in words[k + 2:k + 10] if re.fullmatch(r"-?\d+", value)]
                ports[-1][0].append((words[k + 1], numbers[:4]))
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (self.um(words[k + 2]), self.um(words[k + 3]), words[k + 5])
            k += 1
        placed = []
        for rects, location in ports:
            if location is None:
                continue
            x, y, orient = location
            for layer, (x1, y1, x2, y2) in rects:
                ax, ay = turn_about_origin(orient, x1, y1)
                bx, by = turn_about_origin(orient, x2, y2)
                placed.append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
        self.pins.append((name, net, use, placed))

    def read_blockages(self, words):
        layer = words[1] if words[0] == "LAYER" else None
        numbers = []
        for k, word in enumerate(words):
            if word == "RECT":
                numbers = [self.um(value) for value in words[k + 1:k + 9] if re.fullmatch(r"-?\d+", value)]
                self.blockages.append((layer, "SOFT" in words, tuple(numbers[:4])))

    def read_nets(self, words):
        name = words[0]
        use = value_after(words, "USE") or "SIGNAL"
        pins = []
        k = 1
        while k < len(words) and words[k] != "+":
            if words[k] == "(":
                pins.append((words[k + 1], words[k + 2]))
                k = words.index(")", k)
            k += 1
        self.connections[name] = pins
        if use in ("POWER", "GROUND"):
            return
        routed = False
        layer = None
        last = None
        while k < len(words):
            word = words[k]
            if word == "+":
                if words[k + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    layer, last, routed = words[k + 2], None, True
                    k += 3
                    continue
                k += 2
                while k < len(words) and words[k] != "+":
                    k += 1
                continue
            if word == "NEW":
                layer, last = words[k + 1], None
                k += 2
                continue
            if word in ("(", "RECT", "VIRTUAL"):
                end = words.index(")", k)
                values = [value for value in words[k + 1:end] if value not in ("(", ")")]
                if word == "RECT":
                    dx1, dy1, dx2, dy2 = (self.um(value) for value in values)
                    self.add_wire(name, layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                else:
                    x = last[0] if values[0] == "*" else self.um(values[0])
                    y = last[1] if values[1] == "*" else self.um(values[1])
                    if word == "(" and last is not None:
                        self.segment(name, layer, last, (x, y))
                    last = (x, y)
                k = end + 1
                continue
            if word in ("MASK", "STYLE", "TAPERRULE"):
                k += 2
                continue
            if word in self.via_layers and last is not None:
                metals = [item for item in self.via_layers[word] if item in self.library.layers]
                for metal in metals:
                    half = (self.library.width.get(metal) or 0.0) / 2
                    self.add_wire(name, metal, (last[0] - half, last[1] - half, last[0] + half, last[1] + half))
                others = [metal for metal in metals if metal != layer]
                if others:
                    layer = others[0]
            elif word != "TAPER":
                raise ReadError(f"net {name}: cannot read '{word}' in its wiring")
            k += 1
        if routed:
            self.routed_nets += 1

    def segment(self, net, layer, start, end):
        half = (self.library.width.get(layer) or 0.0) / 2
        self.add_wire(net, layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                   max(start[0], end[0]) + half, max(start[1], end[1]) + half))

    def add_wire(self, net, layer, box):
        if self.keep(net, layer, box):
            self.wires.append((net, layer, box))

    # derived

    def macro(self, component):
        macro = self.library.macros.get(component.master)
        if macro is None:
            raise ReadError(f"no LEF for {component.master} ({component.name})")
        return macro

    def box(self, component):
        macro = self.macro(component)
        return place_box(component.orient, (0, 0, macro.width, macro.height),
                         macro.width, macro.height, (component.x, component.y))

    def core(self):
        if not self.rows:
            raise ReadError(f"{self.name}: no ROW, so no core area")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))
