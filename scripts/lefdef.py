import gzip
import os
import re


class ReadError(Exception):
    """A file that cannot be read, or a statement that cannot be parsed."""


def open_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# LEF

class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []  # (layer, x1, y1, x2, y2) in microns


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    def signal_pins(self, direction=None):
        return [pin for pin in self.pins.values()
                if pin.use not in ("POWER", "GROUND")
                and (direction is None or pin.direction == direction)]


class Lef:
    def __init__(self):
        self.layers = {}         # name -> {"type", "direction"}
        self.layer_order = []    # every layer, in file order
        self.vias = {}           # name -> set of layer names
        self.macros = {}
        self.sites = {}          # name -> (width, height)
        self.files = []

    def routing_layers(self):
        return [name for name in self.layer_order if self.layers[name]["type"] == "ROUTING"]

    def routing_index(self, layer):
        order = self.routing_layers()
        if layer not in order:
            raise ReadError(f"layer {layer} is not a routing layer of the technology LEF")
        return order.index(layer)

    def read(self, path):
        with open_text(path) as handle:
            text = handle.read()
        self.files.append(path)
        tokens = _lef_tokens(text)
        position = 0
        count = len(tokens)
        while position < count:
            word = tokens[position]
            if word == "LAYER":
                position = self._read_layer(tokens, position)
            elif word == "VIA":
                position = self._read_via(tokens, position)
            elif word == "MACRO":
                position = self._read_macro(tokens, position, path)
            elif word == "SITE":
                position = self._read_site(tokens, position)
            elif word in ("VIARULE", "NONDEFAULTRULE"):
                position = _skip_to_end(tokens, position + 2, tokens[position + 1])
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "BEGINEXT"):
                position = _skip_to_end(tokens, position + 1, word if word != "BEGINEXT" else None)
            elif word == "END":
                position += 2 if position + 1 < count and tokens[position + 1] == "LIBRARY" else 1
            else:
                position = _skip_statement(tokens, position)

    def _read_layer(self, tokens, position):
        name = tokens[position + 1]
        layer = {"type": "", "direction": ""}
        position += 2
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "TYPE":
                layer["type"] = tokens[position + 1]
            elif tokens[position] == "DIRECTION":
                layer["direction"] = tokens[position + 1]
            position = _skip_statement(tokens, position)
        if name not in self.layers:
            self.layer_order.append(name)
        self.layers[name] = layer
        return position + 2

    def _read_via(self, tokens, position):
        name = tokens[position + 1]
        used = set()
        position += 2
        if tokens[position].upper() == "DEFAULT":
            position += 1
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "LAYER":
                used.add(tokens[position + 1])
            position = _skip_statement(tokens, position)
        self.vias[name] = used
        return position + 2

    def _read_site(self, tokens, position):
        name = tokens[position + 1]
        position += 2
        size = None
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            if tokens[position] == "SIZE":
                size = (float(tokens[position + 1]), float(tokens[position + 3]))
            position = _skip_statement(tokens, position)
        if size:
            self.sites[name] = size
        return position + 2

    def _read_macro(self, tokens, position, path):
        name = tokens[position + 1]
        macro = LefMacro(name)
        position += 2
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            word = tokens[position]
            if word == "CLASS":
                end = tokens.index(";", position)
                macro.cls = " ".join(tokens[position + 1:end])
                position = end + 1
            elif word == "SIZE":
                try:
                    macro.width = float(tokens[position + 1])
                    macro.height = float(tokens[position + 3])
                except (ValueError, IndexError) as error:
                    raise ReadError(f"{path}: macro {name}: unreadable SIZE") from error
                position = _skip_statement(tokens, position)
            elif word == "PIN":
                position = self._read_pin(tokens, position, macro)
            elif word == "OBS":
                position = _skip_to_end(tokens, position + 1, None)
            else:
                position = _skip_statement(tokens, position)
        self.macros[name] = macro
        return position + 2

    def _read_pin(self, tokens, position, macro):
        name = tokens[position + 1]
        pin = LefPin(name)
        position += 2
        layer = None
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            word = tokens[position]
            if word == "DIRECTION":
                pin.direction = tokens[position + 1]
                position = _skip_statement(tokens, position)
            elif word == "USE":
                pin.use = tokens[position + 1]
                position = _skip_statement(tokens, position)
            elif word == "PORT":
                position += 1
            elif word == "END":
                position += 1
            elif word == "LAYER":
                layer = tokens[position + 1]
                position = _skip_statement(tokens, position)
            elif word == "RECT":
                values = tokens[position + 1:tokens.index(";", position)]
                if values and values[0] == "MASK":
                    values = values[2:]
                x1, y1, x2, y2 = (float(value) for value in values[:4])
                pin.shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                position = _skip_statement(tokens, position)
            elif word == "POLYGON":
                values = tokens[position + 1:tokens.index(";", position)]
                if values and values[0] == "MASK":
                    values = values[2:]
                xs = [float(value) for value in values[0::2]]
                ys = [float(value) for value in values[1::2]]
                pin.shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                position = _skip_statement(tokens, position)
            else:
                position = _skip_statement(tokens, position)
        macro.pins[name] = pin
        return position + 2


def _lef_tokens(text):
    tokens = []
    for line in text.splitlines():
        if "#" in line and '"' not in line:
            line = line.split("#", 1)[0]
        for match in re.finditer(r'"[^"]*"|\S+', line):
            tokens.append(match.group(0))
    # Quoted property values can span lines; join them back into one token
    joined = []
    open_quote = None
    for token in tokens:
        if open_quote is not None:
            open_quote.append(token)
            if token.endswith('"'):
                joined.append(" ".join(open_quote))
                open_quote = None
            continue
        if token.startswith('"') and (len(token) == 1 or not token.endswith('"')):
            open_quote = [token]
            continue
        if token.startswith("#"):
            continue
        joined.append(token)
    return joined


def _skip_statement(tokens, position):
    while tokens[position] != ";":
        position += 1
    return position + 1


def _skip_to_end(tokens, position, name):
    while position < len(tokens):
        if tokens[position] == "END" and (name is None or tokens[position + 1] == name):
            return position + (2 if name is not None else 1)
        position += 1
    raise ReadError(f"LEF block {name} has no END")


# DEF

ORIENT_MATRIX = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, -1, -1, 0), "FE": (0, 1, 1, 0),
}
SIDE_NORMAL = {"N": (0, 1), "S": (0, -1), "E": (1, 0), "W": (-1, 0)}


def oriented_side(side, orient):
    """Side of a placed instance on which a side of its master (given in R0) ends up."""
    a, b, c, d = ORIENT_MATRIX[orient]
    x, y = SIDE_NORMAL[side]
    normal = (a * x + b * y, c * x + d * y)
    for name, vector in SIDE_NORMAL.items():
        if vector == normal:
            return name
    raise ReadError(f"orientation {orient} has no side for {side}")


def place_rect(rect, width, height, x, y, orient):
    """Master-relative rectangle to design coordinates, as DEF places an instance at its lower left."""
    a, b, c, d = ORIENT_MATRIX[orient]
    corners = [(rect[0], rect[1]), (rect[2], rect[1]), (rect[0], rect[3]), (rect[2], rect[3])]
    moved = [(a * px + b * py, c * px + d * py) for px, py in corners]
    box = [(a * px + b * py, c * px + d * py) for px, py in [(0, 0), (width, 0), (0, height), (width, height)]]
    shift_x = x - min(point[0] for point in box)
    shift_y = y - min(point[1] for point in box)
    xs = [point[0] + shift_x for point in moved]
    ys = [point[1] + shift_y for point in moved]
    return (min(xs), min(ys), max(xs), max(ys))


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = 0.0
        self.y = 0.0
        self.orient = "N"


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.ports = []  # list of {"layer", "rect" in design coordinates} once placed

    def placed_shapes(self):
        return [port for port in self.ports if port.get("rect") is not None]


class Def:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []          # (site, x, y, orient, count_x, count_y, step_x, step_y)
        self.tracks = []        # (axis, layer)
        self.components = {}
        self.pins = {}
        self.nets = {}          # name -> list of (instance or None, pin or port name)
        self.net_use = {}
        self.wire_layers = {}   # net -> set of layers with routed wires
        self.wire_vias = {}     # net -> set of via names
        self.special_layers = {}
        self.special_vias = {}
        self.vias = {}          # DEF VIAS section: name -> set of layers
        self.sections = set()
        self._read()

    def um(self, value):
        return float(value) / self.dbu

    def _read(self):
        section = None
        statement = []
        with open_text(self.path) as handle:
            for number, line in enumerate(handle, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                tokens = stripped.split()
                for token in tokens:
                    if not statement and token == "END" and section is not None:
                        statement = ["END"]
                        continue
                    if statement == ["END"]:
                        if token != section:
                            raise ReadError(f"{self.path}:{number}: END {token} inside section {section}")
                        self.sections.add(section)
                        section = None
                        statement = []
                        continue
                    if not statement and section is None and token == "END":
                        statement = ["END_TOP"]
                        continue
                    if statement == ["END_TOP"]:
                        if token == "DESIGN":
                            self.sections.add("END DESIGN")
                        elif token == "PROPERTYDEFINITIONS":
                            pass
                        statement = []
                        continue
                    statement.append(token)
                    if token == ";":
                        section = self._statement(section, statement, number)
                        statement = []
        if "END DESIGN" not in self.sections:
            raise ReadError(f"{self.path}: no END DESIGN, the file is cut short")
        for needed in ("COMPONENTS", "PINS", "NETS"):
            if needed not in self.sections:
                raise ReadError(f"{self.path}: no {needed} section")
        if self.dbu is None:
            raise ReadError(f"{self.path}: no UNITS DISTANCE MICRONS statement")
        if self.die is None:
            raise ReadError(f"{self.path}: no DIEAREA statement")

    def _statement(self, section, tokens, number):
        where = f"{self.path}:{number}"
        if section is None:
            word = tokens[0]
            if word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "REGIONS",
                        "GROUPS", "SCANCHAINS", "NONDEFAULTRULES", "FILLS", "PINPROPERTIES", "STYLES",
                        "COMPONENTMASKSHIFT", "PROPERTYDEFINITIONS"):
                return word
            if word == "DESIGN":
                self.design = tokens[1]
            elif word == "UNITS":
                self.dbu = float(tokens[3])
            elif word == "DIEAREA":
                points = _points(tokens, where)
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                try:
                    count_x = count_y = 1
                    step_x = step_y = 0.0
                    if "DO" in tokens:
                        at = tokens.index("DO")
                        count_x, count_y = int(tokens[at + 1]), int(tokens[at + 3])
                        if "STEP" in tokens:
                            at = tokens.index("STEP")
                            step_x, step_y = float(tokens[at + 1]), float(tokens[at + 2])
                    self.rows.append((tokens[2], float(tokens[3]), float(tokens[4]), tokens[5],
                                      count_x, count_y, step_x, step_y))
                except (ValueError, IndexError) as error:
                    raise ReadError(f"{where}: unreadable ROW") from error
            elif word == "TRACKS":
                if "LAYER" in tokens:
                    at = tokens.index("LAYER")
                    for layer in tokens[at + 1:-1]:
                        self.tracks.append((tokens[1], layer))
            return None
        if tokens[0] != "-":
            return section
        if section == "COMPONENTS":
            self._component(tokens, where)
        elif section == "PINS":
            self._pin(tokens, where)
        elif section == "NETS":
            self._net(tokens, where, special=False)
        elif section == "SPECIALNETS":
            self._net(tokens, where, special=True)
        elif section == "VIAS":
            self._via(tokens)
        return section

    def _component(self, tokens, where):
        if len(tokens) < 3:
            raise ReadError(f"{where}: unreadable component")
        component = Component(unescape(tokens[1]), tokens[2])
        for status in ("PLACED", "FIXED", "COVER"):
            if status in tokens:
                at = tokens.index(status)
                try:
                    component.x = float(tokens[at + 2])
                    component.y = float(tokens[at + 3])
                    component.orient = tokens[at + 5]
                except (ValueError, IndexError) as error:
                    raise ReadError(f"{where}: unreadable placement of {tokens[1]}") from error
                component.status = status
        self.components[component.name] = component

    def _pin(self, tokens, where):
        pin = DefPin(unescape(tokens[1]))
        port = None
        position = 2
        layer_shapes = []
        while position < len(tokens):
            word = tokens[position]
            if word == "+" and position + 1 < len(tokens):
                key = tokens[position + 1]
                if key == "NET":
                    pin.net = unescape(tokens[position + 2])
                elif key == "DIRECTION":
                    pin.direction = tokens[position + 2]
                elif key == "USE":
                    pin.use = tokens[position + 2]
                elif key == "PORT":
                    if layer_shapes or port is not None:
                        self._close_port(pin, port, layer_shapes, where)
                    port = {}
                    layer_shapes = []
                elif key == "LAYER":
                    at = position + 2
                    layer = tokens[at]
                    at += 1
                    while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        at += 2
                    points = _points(tokens[at:at + 8], where)
                    layer_shapes.append((layer, points[0], points[1]))
                elif key == "POLYGON":
                    at = position + 2
                    layer = tokens[at]
                    end = at + 1
                    while end < len(tokens) and tokens[end] != "+" and tokens[end] != ";":
                        end += 1
                    points = _points(tokens[at + 1:end], where)
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    layer_shapes.append((layer, (min(xs), min(ys)), (max(xs), max(ys))))
                elif key in ("PLACED", "FIXED", "COVER"):
                    if port is None:
                        port = {}
                    point = _points(tokens[position + 2:position + 6], where)[0]
                    port["at"] = point
                    port["orient"] = tokens[position + 6]
            position += 1
        self._close_port(pin, port, layer_shapes, where)
        self.pins[pin.name] = pin

    def _close_port(self, pin, port, layer_shapes, where):
        if port is None and not layer_shapes:
            return
        port = port or {}
        for layer, low, high in layer_shapes:
            entry = {"layer": layer, "rect": None}
            if "at" in port:
                x, y = port["at"]
                a, b, c, d = ORIENT_MATRIX[port["orient"]]
                corners = [(a * px + b * py + x, c * px + d * py + y)
                           for px, py in [low, (high[0], low[1]), (low[0], high[1]), high]]
                xs = [point[0] for point in corners]
                ys = [point[1] for point in corners]
                entry["rect"] = (min(xs), min(ys), max(xs), max(ys))
            pin.ports.append(entry)

    def _net(self, tokens, where, special):
        name = unescape(tokens[1])
        connections = []
        position = 2
        count = len(tokens)
        while position < count and tokens[position] == "(":
            end = tokens.index(")", position)
            group = tokens[position + 1:end]
            if len(group) < 2:
                raise ReadError(f"{where}: unreadable connection in net {tokens[1]}")
            if group[0] == "PIN":
                connections.append((None, unescape(group[1])))
            elif group[0] != "*":
                connections.append((unescape(group[0]), unescape(group[1])))
            position = end + 1
        layers = set()
        vias = set()
        use = "SIGNAL"
        routing = False
        while position < count:
            word = tokens[position]
            if word == "+" and position + 1 < count:
                key = tokens[position + 1]
                if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                    routing = True
                    at = position + 2 + (1 if key == "SHIELD" else 0)
                    layers.add(tokens[at])
                    position = at + 1
                    continue
                if key in ("RECT", "POLYGON"):
                    layers.add(tokens[position + 2])
                    position += 3
                    continue
                if key in ("SHAPE", "MASK", "STYLE"):
                    position += 3
                    continue
                routing = False
                if key == "USE":
                    use = tokens[position + 2]
                position += 2
                continue
            if routing:
                if word == "NEW":
                    layers.add(tokens[position + 1])
                    position += 2
                    continue
                if word in ("TAPERRULE", "STYLE", "MASK", "DO", "BY", "STEP"):
                    position += 2
                    continue
                if word not in ("(", ")", "*", ";", "TAPER", "VIRTUAL", "RECT") and not _is_number(word) \
                        and word not in ORIENT_MATRIX:
                    vias.add(word)
            position += 1
        if special:
            self.special_layers[name] = layers
            self.special_vias[name] = vias
        else:
            self.nets[name] = connections
            self.net_use[name] = use
            self.wire_layers[name] = layers
            self.wire_vias[name] = vias

    def _via(self, tokens):
        name = tokens[1]
        used = set()
        for position, word in enumerate(tokens):
            if word == "+" and position + 1 < len(tokens):
                key = tokens[position + 1]
                if key in ("RECT", "POLYGON"):
                    used.add(tokens[position + 2])
                elif key == "LAYERS":
                    used.update(tokens[position + 2:position + 5])
        self.vias[name] = used

    def core_box(self, lef):
        """Bounding box of the rows, in microns."""
        if not self.rows:
            raise ReadError(f"{self.path}: no ROW statements, so the core is unknown")
        boxes = []
        for site, x, y, orient, count_x, count_y, step_x, step_y in self.rows:
            if site not in lef.sites:
                raise ReadError(f"site {site} of {self.path} is in no LEF given")
            width, height = lef.sites[site]
            span_x = (count_x - 1) * step_x / self.dbu + width if count_x > 1 else width * count_x
            span_y = (count_y - 1) * step_y / self.dbu + height if count_y > 1 else height * count_y
            boxes.append((x / self.dbu, y / self.dbu, x / self.dbu + span_x, y / self.dbu + span_y))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def die_box(self):
        return tuple(value / self.dbu for value in self.die)

    def instance_box(self, component, lef):
        macro = lef.macros[component.master]
        return place_rect((0, 0, macro.width, macro.height), macro.width, macro.height,
                          component.x / self.dbu, component.y / self.dbu, component.orient)


def _is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def _points(tokens, where):
    points = []
    position = 0
    while position < len(tokens):
        if tokens[position] == "(":
            try:
                points.append((float(tokens[position + 1]), float(tokens[position + 2])))
            except (ValueError, IndexError) as error:
                raise ReadError(f"{where}: unreadable point") from error
            position = tokens.index(")", position) + 1
        else:
            position += 1
    if not points:
        raise ReadError(f"{where}: expected points")
    return points


# STRUCTURAL VERILOG

class VerilogModule:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> direction
        self.instances = []    # (master, name, {pin: net})
        self.assigns = []      # (left, right)


def read_verilog(path):
    """Modules of a structural netlist. Leaf pins are taken one bit each, as synthesis writes them."""
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        module = VerilogModule(unescape(match.group(1)).strip())
        body = match.group(2)
        header_end = body.find(";")
        header = body[:header_end]
        if re.search(r"\b(input|output|inout)\b", header):
            # Declarations in the port list: each keyword holds until the next one
            inner = header[header.find("(") + 1:header.rfind(")")]
            for part in re.split(r",\s*(?=input\b|output\b|inout\b)", inner.strip()):
                _verilog_statement(module, part.strip(), path)
        for statement in _verilog_statements(body[header_end + 1:]):
            _verilog_statement(module, statement, path)
        modules[module.name] = module
    if not modules:
        raise ReadError(f"{path}: no module found")
    return modules


def _verilog_statements(body):
    statement = []
    position = 0
    length = len(body)
    while position < length:
        char = body[position]
        if char == "\\":
            end = position
            while end < length and not body[end].isspace():
                end += 1
            statement.append(body[position:end] + " ")
            position = end
            continue
        if char == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(char)
        position += 1
    rest = "".join(statement).strip()
    if rest:
        yield rest


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def _verilog_statement(module, statement, path):
    if not statement:
        return
    words = statement.split(None, 1)
    keyword = words[0]
    if keyword in ("input", "output", "inout"):
        match = re.match(r"^(input|output|inout)\s*(?:wire|reg)?\s*(?:signed)?\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?(.*)$",
                         statement, flags=re.S)
        for name in match.group(4).split(","):
            name = unescape(name.strip()).strip()
            if not name:
                continue
            if match.group(2) is None:
                module.ports[name] = keyword
                continue
            high, low = int(match.group(2)), int(match.group(3))
            for bit in range(min(high, low), max(high, low) + 1):
                module.ports[f"{name}[{bit}]"] = keyword
        return
    if keyword in ("wire", "reg", "supply0", "supply1", "tri", "parameter", "localparam", "timescale"):
        return
    if keyword == "assign":
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if not match:
            raise ReadError(f"{path}: module {module.name}: unreadable assign: {statement[:80]}")
        left = _split_concat(match.group(1))
        right = _split_concat(match.group(2))
        if len(left) == len(right):
            module.assigns.extend(zip(left, right))
        else:
            raise ReadError(f"{path}: module {module.name}: assign of unequal widths: {statement[:80]}")
        return
    match = re.match(r"(" + IDENTIFIER + r")\s*(#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)\s*$",
                     statement, flags=re.S)
    if not match:
        raise ReadError(f"{path}: module {module.name}: unparsed statement: {statement[:80]}")
    master = unescape(match.group(1)).strip()
    name = unescape(match.group(3)).strip()
    connections = {}
    for pin_match in re.finditer(r"\.(" + IDENTIFIER + r")\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(4), flags=re.S):
        pin = unescape(pin_match.group(1)).strip()
        connections[pin] = _net_name(pin_match.group(2))
    module.instances.append((master, name, connections))


def _split_concat(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [_net_name(part) for part in expression[1:-1].split(",")]
    return [_net_name(expression)]


def _net_name(expression):
    expression = expression.strip()
    if not expression:
        return None
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", expression):
        return "const:" + expression.split("'")[1][1:]
    if expression.startswith("\\"):
        parts = expression.split(None, 1)
        name = parts[0][1:]
        if len(parts) > 1:
            name += parts[1].replace(" ", "")
        return name
    return expression.replace(" ", "")


def flat_instance_counts(modules, top):
    """Leaf masters and their counts under top, expanding each hierarchical instance."""
    counts = {}
    cache = {}

    def expand(name, stack):
        if name in cache:
            return cache[name]
        if name in stack:
            raise ReadError(f"module {name} instantiates itself")
        result = {}
        for master, _instance, _connections in modules[name].instances:
            if master in modules:
                for leaf, number in expand(master, stack | {name}).items():
                    result[leaf] = result.get(leaf, 0) + number
            else:
                result[master] = result.get(master, 0) + 1
        cache[name] = result
        return result

    counts.update(expand(top, frozenset()))
    return counts


# CONNECTIVITY

class Netlist:
    """Instances, nets and pin directions of one flat level."""

    def __init__(self, lef):
        self.lef = lef
        self.masters = {}       # instance -> master
        self.pin_net = {}       # (instance, pin) -> net
        self.net_pins = {}      # net -> list of (instance or None, pin)
        self.port_dir = {}      # port -> INPUT/OUTPUT/INOUT
        self.port_net = {}
        self._driver = None

    @classmethod
    def from_def(cls, design, lef):
        netlist = cls(lef)
        for name, component in design.components.items():
            netlist.masters[name] = component.master
        for name, pin in design.pins.items():
            netlist.port_dir[name] = pin.direction
            if pin.net is not None:
                netlist.port_net[name] = pin.net
        for net, connections in design.nets.items():
            netlist.net_pins[net] = list(connections)
            for instance, pin in connections:
                if instance is not None:
                    netlist.pin_net[(instance, pin)] = net
        for name, net in netlist.port_net.items():
            entry = (None, name)
            members = netlist.net_pins.setdefault(net, [])
            if entry not in members:
                members.append(entry)
        return netlist

    @classmethod
    def from_verilog(cls, modules, top, lef):
        if top not in modules:
            raise ReadError(f"module {top} is not in the netlist")
        module = modules[top]
        hierarchical = [name for master, name, _ in module.instances if master in modules]
        if hierarchical:
            raise ReadError(f"module {top} is hierarchical ({len(hierarchical)} module instances, "
                            f"such as {hierarchical[0]}); connectivity needs a flat netlist or a DEF")
        netlist = cls(lef)
        alias = {}

        def find(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in module.assigns:
            if left is None or right is None:
                continue
            root_left, root_right = find(left), find(right)
            if root_left != root_right:
                if root_left in module.ports and not root_right.startswith("const:"):
                    alias[root_right] = root_left
                else:
                    alias[root_left] = root_right
        for name, direction in module.ports.items():
            netlist.port_dir[name] = {"input": "INPUT", "output": "OUTPUT"}.get(direction, "INOUT")
        for master, instance, connections in module.instances:
            netlist.masters[instance] = master
            for pin, net in connections.items():
                if net is None:
                    continue
                net = find(net)
                netlist.pin_net[(instance, pin)] = net
                netlist.net_pins.setdefault(net, []).append((instance, pin))
        for name in module.ports:
            net = find(name)
            netlist.port_net[name] = net
            netlist.net_pins.setdefault(net, []).append((None, name))
        return netlist

    # cell kinds

    def macro(self, instance):
        master = self.masters[instance]
        if master not in self.lef.macros:
            raise ReadError(f"cell {master} of {instance} is in no LEF given")
        return self.lef.macros[master]

    def pin_direction(self, instance, pin):
        if instance is None:
            direction = self.port_dir.get(pin, "INPUT")
            # A port that is an input of the design drives its net
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, direction)
        macro = self.macro(instance)
        if pin not in macro.pins:
            raise ReadError(f"pin {pin} of {instance} is not a pin of {macro.name}")
        return macro.pins[pin].direction

    def kind(self, instance):
        return cell_kind(self.macro(instance))

    def driver(self, net):
        if self._driver is None:
            self._driver = {}
            for name, members in self.net_pins.items():
                for instance, pin in members:
                    if self.pin_direction(instance, pin) == "OUTPUT":
                        self._driver[name] = (instance, pin)
        return self._driver.get(net)

    def sinks(self, net):
        return [(instance, pin) for instance, pin in self.net_pins.get(net, [])
                if self.pin_direction(instance, pin) != "OUTPUT"]

    def input_pins(self, instance):
        macro = self.macro(instance)
        return [pin.name for pin in macro.signal_pins("INPUT")]

    def output_pins(self, instance):
        macro = self.macro(instance)
        return [pin.name for pin in macro.signal_pins("OUTPUT")]


def cell_kind(macro):
    """Rough function of a cell from its LEF class, pins and ASAP7 name."""
    cls = macro.cls.upper()
    if cls.startswith("BLOCK") or cls.startswith("PAD") or cls.startswith("RING"):
        return "macro"
    if cls.startswith("CORE SPACER") or cls.startswith("CORE WELLTAP") or cls.startswith("ENDCAP") \
            or cls.startswith("CORE ANTENNACELL"):
        return "physical"
    pins = set(macro.pins)
    if "GCLK" in pins:
        return "clock_gate"
    name = macro.name.upper()
    if "SI" in pins and "SE" in pins and "CLK" in pins:
        return "scan_flop"
    if name.startswith(("DFF", "DFH", "SDF")):
        return "flop"
    if name.startswith(("DHL", "DLL")):
        return "latch"
    inputs = macro.signal_pins("INPUT")
    outputs = macro.signal_pins("OUTPUT")
    if not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        return "inverter" if name.startswith(("INV", "CKINV")) else "buffer"
    return "logic"


def cell_vt(master):
    """Threshold flavour from the ASAP7 name suffix."""
    match = re.search(r"_(SL|L|R|SRAM)$", master)
    return match.group(1) if match else None


class ClockTrees:
    # A register's clock pin is walked back through buffers, inverters and the clock input of clock
    # gates. The walk stops at a port, at a register output (a generated clock) or at the first gate
    # with several inputs, which is the root multiplexer; that stop names the tree. The domain of a
    # tree is the first clock port, in the order given, that reaches its root through any gates.

    def __init__(self, netlist, clock_ports):
        self.netlist = netlist
        self.clock_ports = clock_ports   # ordered list of port patterns (regular expressions)
        self._root = {}
        self._label = {}

    def clock_pin(self, instance):
        macro = self.netlist.macro(instance)
        for name in ("CLK", "CK", "CLKN", "GATE", "G"):
            if name in macro.pins:
                return name
        return None

    def root(self, instance):
        pin = self.clock_pin(instance)
        if pin is None:
            return None
        net = self.netlist.pin_net.get((instance, pin))
        seen = set()
        while True:
            if net is None:
                return "unconnected"
            if net in self._root:
                return self._root[net]
            if net in seen:
                return "loop:" + net
            seen.add(net)
            driver = self.netlist.driver(net)
            if driver is None:
                if net.startswith("const:"):
                    return "constant"
                result = "undriven:" + net
                break
            source, source_pin = driver
            if source is None:
                result = "port:" + source_pin
                break
            kind = self.netlist.kind(source)
            if kind in ("buffer", "inverter"):
                net = self.netlist.pin_net.get((source, self.netlist.input_pins(source)[0]))
                continue
            if kind == "clock_gate":
                net = self.netlist.pin_net.get((source, "CLK"))
                continue
            if kind in ("flop", "scan_flop", "latch"):
                result = "register:" + source
                break
            result = "gate:" + source
            break
        for visited in seen:
            self._root[visited] = result
        return result

    def domain(self, root):
        if root is None:
            return None
        if root in self._label:
            return self._label[root]
        ports = self._ports_behind(root)
        label = None
        for pattern in self.clock_ports:
            hits = sorted(port for port in ports if re.fullmatch(pattern, port))
            if hits:
                label = hits[0]
                break
        self._label[root] = label or root
        return self._label[root]

    def _ports_behind(self, root):
        kind, _, name = root.partition(":")
        if kind == "port":
            return {name}
        if kind not in ("gate", "register"):
            return set()
        found = set()
        stack = []
        if kind == "register":
            clock = self.clock_pin(name)
            stack.append(self.netlist.pin_net.get((name, clock)))
        else:
            stack.extend(self.netlist.pin_net.get((name, pin)) for pin in self.netlist.input_pins(name))
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.netlist.driver(net)
            if driver is None:
                continue
            source, source_pin = driver
            if source is None:
                found.add(source_pin)
                continue
            kind = self.netlist.kind(source)
            if kind in ("macro", "tie"):
                continue
            if kind in ("flop", "scan_flop", "latch"):
                clock = self.clock_pin(source)
                stack.append(self.netlist.pin_net.get((source, clock)))
                continue
            if kind == "clock_gate":
                stack.append(self.netlist.pin_net.get((source, "CLK")))
                continue
            stack.extend(self.netlist.pin_net.get((source, pin)) for pin in self.netlist.input_pins(source))
        return found


def trace_back_through_buffers(netlist, net, limit=64):
    """Driver of a net, looking through buffers and inverters."""
    for _ in range(limit):
        if net is None:
            return None
        driver = netlist.driver(net)
        if driver is None:
            return None
        source, _pin = driver
        if source is not None and netlist.kind(source) in ("buffer", "inverter"):
            net = netlist.pin_net.get((source, netlist.input_pins(source)[0]))
            continue
        return driver
    return None


def forward_through_buffers(netlist, net, limit=100000):
    """Every sink reached from a net through buffers and inverters, with the buffers passed."""
    endpoints = []
    passed = []
    stack = [net]
    seen = set()
    while stack and len(seen) < limit:
        current = stack.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.sinks(current):
            if instance is not None and netlist.kind(instance) in ("buffer", "inverter"):
                passed.append(instance)
                for output in netlist.output_pins(instance):
                    stack.append(netlist.pin_net.get((instance, output)))
            else:
                endpoints.append((instance, pin))
    return endpoints, passed
