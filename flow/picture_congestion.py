#!/usr/bin/env python3
"""Picture of a level's congestion after global routing, from the router's report and the level's DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

DIE = db.LayerInfo(1, 0, "die")
BLOCKS = db.LayerInfo(2, 0, "blocks")
OVER_1 = db.LayerInfo(3, 0, "1 track over")
OVER_2 = db.LayerInfo(4, 0, "2 tracks over")
OVER_3 = db.LayerInfo(5, 0, "3 or more over")
STYLES = {DIE: (0x808080, 0, 1), BLOCKS: (0x604080, 1, 1), OVER_1: (0x3060ff, 1, 0),
          OVER_2: (0xffb000, 1, 0), OVER_3: (0xff2020, 1, 0)}


def read_def(path):
    """Die box and the boxes of the hardened blocks placed in the level, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the blocks that the level places")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixels", type=int, default=1400)
    args = parser.parse_args()

    units, die, text = read_def(args.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layers = {info: layout.layer(info) for info in STYLES}
    top.shapes(layers[DIE]).insert(db.DBox(*die))

    # Outline of each hardened block at its placement; the blocks are placed upright or mirrored only
    sizes = {}
    for lef in args.lef:
        for match in re.finditer(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read(), re.S):
            sizes[match[1]] = (float(match[2]), float(match[3]))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    blocks = 0
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        if match[2] in sizes:
            width, height = sizes[match[2]]
            x, y = int(match[3]) / units, int(match[4]) / units
            top.shapes(layers[BLOCKS]).insert(db.DBox(x, y, x + width, y + height))
            blocks += 1
    if not blocks:
        sys.exit("picture_congestion: no block of %s is placed in %s" % (" ".join(sizes), args.def_file))

    # Each congested edge of the report, coloured by the tracks that it lacks
    report = open(args.report).read()
    edges = re.findall(r"capacity:(\d+) usage:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                       report, re.S)
    if not edges and "violation type" in report:
        sys.exit("picture_congestion: cannot read the edges of %s" % args.report)
    for capacity, usage, x0, y0, x1, y1 in edges:
        over = int(usage) - int(capacity)
        info = OVER_1 if over <= 1 else OVER_2 if over == 2 else OVER_3
        top.shapes(layers[info]).insert(db.DBox(float(x0), float(y0), float(x1), float(y1)))
    print("picture_congestion: %d congested edges drawn" % len(edges))

    # Draw
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for info, (color, fill, frame) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = color
        node.frame_color = 0xffffff if info == BLOCKS else color
        node.dither_pattern = 0 if fill else 1
        node.width = 1 if frame else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    height = int(args.pixels * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.pixels, height)
    print("picture_congestion: wrote %s" % args.out)


if __name__ == "__main__":
    main()
