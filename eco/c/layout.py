"""Reading of routed DEF and Liberty for the C-stepping change."""

import gzip
import re


def unescape(name):
    """A DEF name as the netlist and the sign-off command print it."""
    return name.replace("\\", "")


class Def:
    """A DEF file split into its sections, with the components and each net's pins and wiring."""

    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.units = 1000
        self.sections = {}
        self.components = {}
        self.nets = {}
        self.net_order = []
        self._split()

    def _split(self):
        name = None
        start = 0
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                self.units = int(words[3])
            if name is None and words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) >= 2:
                name = words[0]
                start = index
            elif name is not None and words[0] == "END" and len(words) > 1 and words[1] == name:
                self.sections[name] = (start, index)
                name = None
        for section in ("COMPONENTS", "NETS"):
            if section not in self.sections:
                raise ValueError("%s: no %s section" % (self.path, section))
        self._read_components()
        self._read_nets()

    def _statements(self, section):
        """Each statement of a section as (first line, last line), inclusive."""
        start, end = self.sections[section]
        first = None
        for index in range(start + 1, end):
            stripped = self.lines[index].strip()
            if first is None:
                if not stripped.startswith("-"):
                    if stripped:
                        raise ValueError("%s:%d: unparsed line in %s" % (self.path, index + 1, section))
                    continue
                first = index
            if stripped.endswith(";"):
                yield first, index
                first = None
        if first is not None:
            raise ValueError("%s: %s ends inside a statement" % (self.path, section))

    def _read_components(self):
        pattern = re.compile(r"-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?")
        for first, last in self._statements("COMPONENTS"):
            text = " ".join(self.lines[first:last + 1])
            match = pattern.match(text.strip())
            if not match:
                raise ValueError("%s:%d: unparsed component" % (self.path, first + 1))
            name, master, status, x, y, orient = match.groups()
            place = (int(x), int(y)) if x is not None else None
            self.components[name] = {"master": master, "status": status, "place": place, "orient": orient,
                                     "line": first}

    def _read_nets(self):
        for first, last in self._statements("NETS"):
            header = []
            wiring_from = None
            for index in range(first, last + 1):
                stripped = self.lines[index].strip()
                if index > first and stripped.startswith("+"):
                    wiring_from = index
                    break
                header.append(stripped)
            text = " ".join(header)
            words = text.split()
            name = words[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0])
            self.nets[name] = {"pins": connections, "first": first, "last": last,
                               "body_from": wiring_from if wiring_from is not None else last + 1}
            self.net_order.append(name)

    def net_text(self, name):
        net = self.nets[name]
        return "\n".join(self.lines[net["first"]:net["last"] + 1])

    def wiring(self, name):
        """The net's statement after its pins: use, routing and properties, normalised to one shape a line."""
        net = self.nets[name]
        text = " ".join(line.strip() for line in self.lines[net["body_from"]:net["last"] + 1])
        header = " ".join(line.strip() for line in self.lines[net["first"]:net["body_from"]])
        if "+" in header:
            text = header[header.index("+"):] + " " + text
        return normalise_wiring(text)

    def pin_nets(self):
        """Each (instance, pin) with its net."""
        result = {}
        for name, net in self.nets.items():
            for inst, pin in net["pins"]:
                result[(inst, pin)] = name
        return result


def normalise_wiring(text):
    """A net's wiring as a sorted tuple of shapes, each a layer with its absolute points or via."""
    text = text.rstrip(" ;")
    shapes = []
    for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", text):
        part = part.strip()
        if not part or part.startswith("+"):
            continue
        part = re.split(r"\s\+\s", " " + part)[0].strip()
        words = part.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        points = []
        other = []
        x = y = None
        index = 1
        while index < len(words):
            if words[index] == "(":
                values = []
                index += 1
                while words[index] != ")":
                    values.append(words[index])
                    index += 1
                nx = x if values[0] == "*" else int(values[0])
                ny = y if values[1] == "*" else int(values[1])
                points.append((nx, ny) + tuple(values[2:]))
                x, y = nx, ny
            else:
                other.append(words[index])
            index += 1
        shapes.append((layer, tuple(points), tuple(other)))
    return tuple(sorted(shapes))


def shape_layers(shape):
    """The layers that a normalised shape draws: its routing layer, and a via's cut and metal layers."""
    layer, points, other = shape
    layers = set()
    if len(points) >= 2 or any(word == "RECT" for word in other):
        layers.add(layer)
    vias = [word for word in other if not word.startswith("MASK") and word not in ("RECT", "VIRTUAL")]
    return layers, vias


class Liberty:
    """Pin directions and output functions of the kit's cells."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                self._read(handle.read())

    def _read(self, text):
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            if end < 0:
                end = len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk.split("timing")[0])
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else None,
                                      "function": function.group(1) if function else None}
            sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\b", body))
            self.cells[name] = {"pins": pins, "sequential": sequential}

    def outputs(self, master):
        return [pin for pin, info in self.cells[master]["pins"].items() if info["direction"] == "output"]

    def inputs(self, master):
        return [pin for pin, info in self.cells[master]["pins"].items() if info["direction"] == "input"]

    def evaluate(self, master, pin, values, mask):
        """The output's truth table from its inputs' tables, each a bit mask over the cases."""
        function = self.cells[master]["pins"][pin]["function"]
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda word: "values[%r]" % word.group(1), function)
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        expression = re.sub(r"(?<![\w'])1(?![\w'])", "mask", expression)
        expression = re.sub(r"(?<![\w'])0(?![\w'])", "0", expression)
        return eval(expression, {"values": values, "mask": mask}) & mask
