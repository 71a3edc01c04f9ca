#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' and partitions' layouts merged in."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and partitions")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--blocks", nargs="*", default=[], help="partitions placed in the DEF, by master name")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map; cells stay empty until their layouts are read
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()[0]
    print("gds: read %s, top cell %s" % (args.def_file, top.name))

    # Fill the cells from their layouts; a cell met again in a later file keeps its first layout
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)
        print("gds: merged %s" % path)

    # Place each partition again from its DEF location and orientation and its LEF size. The DEF is read
    # before the partitions' layouts are merged, so a flipped partition was placed as if it had no height.
    if args.blocks:
        sizes = lef_sizes(args.lef)
        placements = def_placements(args.def_file, set(args.blocks))
        for inst in top.each_inst():
            name = inst.cell.name
            if name not in args.blocks:
                continue
            key = (name, round(inst.dcplx_trans.disp.x, 3), round(inst.dcplx_trans.disp.y, 3))
            x, y, orient = placements[key]
            width, height = sizes[name]
            inst.dcplx_trans = oriented(orient, x, y, width, height)
            print("gds: %s placed %s at (%.3f, %.3f)" % (name, orient, x, y))

    # Every cell below the top needs a layout, except those that are allowed to be empty
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                print("gds: %s has no layout, as allowed" % cell.name)
            else:
                missing.append(cell.name)
    if missing:
        sys.exit("gds: no layout for %d cells: %s" % (len(missing), " ".join(sorted(missing)[:20])))

    # Draw each pin shape of the top cell as metal too, so that a wire of the level above that ends on
    # the pin meets metal of this level
    copied = 0
    for info in list(layout.layer_infos()):
        if info.datatype != 251:
            continue
        pins = layout.layer(info)
        metal = layout.layer(info.layer, 0)
        for shape in top.shapes(pins).each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                top.shapes(metal).insert(shape)
                copied += 1
    print("gds: %d pin shapes drawn as metal" % copied)

    # Write the top cell and what it calls
    save = db.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(args.out, save)
    print("gds: wrote %s" % args.out)


def lef_sizes(paths):
    """Each macro's size from the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_placements(path, masters):
    """Location and orientation of each instance of the given masters, keyed by master and location."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    placements = {}
    for master, x, y, orient in pattern.findall(text):
        if master in masters:
            x = int(x) / units
            y = int(y) / units
            placements[(master, round(x, 3), round(y, 3))] = (x, y, orient)
    return placements


def oriented(orient, x, y, width, height):
    """The transformation that puts a cell's lower-left corner at (x, y) in a DEF orientation."""
    rotation, mirror, dx, dy = {
        "N": (0, False, 0.0, 0.0),
        "S": (180, False, width, height),
        "FN": (180, True, width, 0.0),
        "FS": (0, True, 0.0, height),
    }[orient]
    return db.DCplxTrans(1.0, rotation, mirror, x + dx, y + dy)


if __name__ == "__main__":
    main()
