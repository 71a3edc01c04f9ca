"""LEF and DEF reading for the own checks."""

import re

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP")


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
