"""LEF and DEF reading for the own checks."""

import re

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")

# Buffers added for hold: the repair's (hold123) and the delay buffers on a padded port's branches
# (branch_hold123), which the B ECO may give a slower threshold under the same name
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
HOLD_BUFFER_NAME = re.compile(r"^(branch_)?hold\d+$")

# Buffers of synthesis, the clock trees, the port buffers, the repeaters and the spare groups
OTHER_BUFFER_NAME = re.compile(
    r"^(_\d+_|clk(buf|load)\w*|(input|output|rebuffer|load_slew|max_length|wire|split)\d+|spare_\w+)$")


def buffer_role(name, master):
    """Role of a cell by its unescaped name and master: hold or other buffer, a buffer of no known step, or none."""
    if not BUFFER_MASTER.match(master):
        return None
    if HOLD_BUFFER_NAME.match(name):
        return "hold"
    if OTHER_BUFFER_NAME.match(name):
        return "other"
    return "unknown"


class LayoutError(Exception):
    pass


def read_lef(paths):
    """Size and class of every macro and site in the LEF files, by name."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise LayoutError("cannot read %s: %s" % (path, error))
        found = re.findall(r"^\s*(?:MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M)
        if not found:
            raise LayoutError("no macros in %s" % path)
        for name, body in found:
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if not size or not kind:
                raise LayoutError("macro %s in %s has no size or class" % (name, path))
            masters.setdefault(name, (float(size[1]), float(size[2]), kind[1]))
    return masters


def read_def(path):
    """Die, rows (site, x, y, length) and components (name, master, x, y, orientation; None unplaced) of a DEF file."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError("cannot read %s: %s" % (path, error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise LayoutError("%s has no units, die area or components" % path)
    scale = float(units[1])
    components = []
    for name, master, options in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section[2], re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", options)
        if place:
            components.append((name, master, int(place[1]) / scale, int(place[2]) / scale, place[3]))
        else:
            components.append((name, master, None, None, None))
    if len(components) != int(section[1]):
        raise LayoutError("%s lists %s components, %d read" % (path, section[1], len(components)))
    rows = []
    pattern = r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;"
    for site, x, y, count, step in re.findall(pattern, text, re.M):
        rows.append((site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale))
    return {"die": [int(value) / scale for value in die.groups()], "rows": rows, "components": components}


def unescape(name):
    return name.replace("\\", "")


def read_placements(path, nets=()):
    """Die, instance placements (master, x, y, orientation), port locations and the routes of the named nets of a
    DEF file. A route is its pins and its wire length on each layer, in um."""
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError("cannot read %s: %s" % (path, error))
    layout = read_def_text(path, text)
    scale = layout["scale"]

    # Read the ports' placed locations
    ports = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for name, body in re.findall(r"^\s*- (\S+)([^;]*);", section[1], re.M):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", body)
            if place:
                ports[unescape(name)] = (int(place[1]) / scale, int(place[2]) / scale)
    layout["ports"] = ports

    # Read the routes of the named nets, segment by segment
    wanted = set(nets)
    routes = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if wanted and not section:
        raise LayoutError("%s has no NETS section" % path)
    for statement in (section[1].split(";") if wanted else []):
        found = re.match(r"\s*- (\S+)", statement)
        if not found or unescape(found[1]) not in wanted:
            continue
        head = statement.split("+", 1)[0]
        pins = [(unescape(owner), pin) for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        lengths = {}
        corners = []
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\w+)((?: \( [-\d*]+ [-\d*]+(?: -?\d+)? \))+)(?! RECT)",
                                        statement):
            previous = None
            for x, y in re.findall(r"\( ([-\d*]+) ([-\d*]+)", points):
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    lengths[layer] = lengths.get(layer, 0.0) + (abs(x - previous[0]) + abs(y - previous[1])) / scale
                else:
                    x, y = int(x), int(y)
                previous = (x, y)
                corners.append(previous)
        box = None
        if corners:
            xs, ys = [corner[0] / scale for corner in corners], [corner[1] / scale for corner in corners]
            box = (min(xs), min(ys), max(xs), max(ys))
        routes[unescape(found[1])] = {"pins": pins, "length": lengths, "box": box}
    missing = wanted - set(routes)
    if missing:
        raise LayoutError("%s has no net %s" % (path, ", ".join(sorted(missing)[:5])))
    layout["routes"] = routes
    return layout


def read_def_text(path, text):
    """Scale, die and placed components of a DEF file's text, by unescaped instance name."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        raise LayoutError("%s has no units, die area or components" % path)
    scale = float(units[1])
    components = {}
    for name, master, options in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section[2], re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", options)
        if place:
            components[unescape(name)] = (master, int(place[1]) / scale, int(place[2]) / scale, place[3])
    return {"scale": scale, "die": [int(value) / scale for value in die.groups()], "components": components}
