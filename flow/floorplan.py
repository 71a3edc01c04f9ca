#!/usr/bin/env python3
"""Floorplan geometry of one level, derived from its synthesized area."""

import argparse
import json
import math
import os
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# Macro origins: on the sites and the M5 tracks across, on the M4 tracks of the macro pins upward
MACRO_GRID_X = 0.432
MACRO_GRID_Y = 0.048
# Grid on which a partition's M4 and M5 pins meet the top's tracks
PARTITION_GRID = 0.432
# Area that the scan swap adds to each flip-flop (SDFHx1 against DFFHQNx1)
SCAN_AREA_PER_FLOP = 0.0729


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def read_cells(path):
    """Return standard-cell area, flip-flop count and macro area from the synthesis cell report."""
    logic = 0.0
    flops = 0
    macros = 0.0
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if not match:
            continue
        count, area, cell = int(match[1]), float(match[2]), match[3]
        if re.search(r"_ASAP7_75t_(L|SL|R)$", cell):
            logic += area
            if cell.startswith(("DFF", "SDF")):
                flops += count
        else:
            macros += area
    return logic, flops, macros


def read_macro_size(lef, name):
    text = open(lef).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    return float(match[1]), float(match[2])


def read_plan(path):
    return json.load(open(path))


def frozen_outline(env):
    """Return the die's width and height where the level's outline is frozen, else None."""
    if not env.get("OUTLINE", "").strip():
        return None
    width, height = (float(value) for value in env["OUTLINE"].split())
    return width, height


def lane_geometry(env, logic_area):
    """Macro size, pin channel, macro row width, and the row area and size test of a lane core."""
    width, height = read_macro_size(env["MACRO_LEF"], env["MACRO_NAME"])
    utilization = float(env["CORE_UTILIZATION"]) / 100
    halo_x = float(env["MACRO_ROWS_HALO_X"])
    halo_y = float(env["MACRO_ROWS_HALO_Y"])
    channel = snap_up(float(env["MACRO_PIN_CHANNEL"]), MACRO_GRID_X)
    pairs = 4
    pair_width = 2 * width + channel

    # Size the core so that the cells fill the row area at the target utilization: rows above the macro
    # row, in the pin channels and beside the macro row, each cut back by the halo
    row_width = pairs * pair_width

    def row_area(core_width, core_height):
        channels = pairs * (channel - 2 * halo_x) * height
        beside = max(0.0, core_width - row_width - 2 * halo_x) * height
        return core_width * (core_height - height - halo_y) + channels + beside

    # Also hold cells and macros together to the target over the whole core, the usual measure of utilization
    macro_area = 2 * pairs * width * height

    def too_small(core_width, core_height):
        short_of_rows = row_area(core_width, core_height) < logic_area / utilization
        short_of_core = core_width * core_height < (logic_area + macro_area) / utilization
        return short_of_rows or short_of_core

    return width, height, channel, row_width, row_area, too_small


def lane_die(env, logic_area):
    """Smallest lane die at the level's aspect that holds the cells and macros at the target utilization."""
    aspect = float(env["DIE_ASPECT"])
    margin = float(env["CORE_MARGIN"])
    _, height, _, row_width, _, too_small = lane_geometry(env, logic_area)
    low, high = height, 1000.0
    while high - low > 0.01:
        core_height = (low + high) / 2
        if too_small(max(aspect * core_height, row_width), core_height):
            low = core_height
        else:
            high = core_height
    core_width = max(aspect * high, row_width + 2 * MACRO_GRID_X)
    die_height = snap_up(high + 2 * margin, 2 * ROW_HEIGHT)
    die_width = snap_up(core_width + 2 * margin, MACRO_GRID_X)
    return die_width, die_height


def lane_plan(env, logic_area):
    """Eight macros in four facing pairs along the south edge, pins on the north edge toward the channel."""
    width, height, channel, row_width, row_area, too_small = lane_geometry(env, logic_area)
    margin = float(env["CORE_MARGIN"])
    halo_x = float(env["MACRO_ROWS_HALO_X"])
    pairs = 4
    die_width, die_height = frozen_outline(env) or lane_die(env, logic_area)
    core = [margin, margin, die_width - margin, die_height - margin]
    free = row_area(core[2] - core[0], core[3] - core[1])

    # Facing pairs, back to back, centred on the south edge: set 0 in MY, set 1 in R0
    start = snap(core[0] + (core[2] - core[0] - row_width) / 2, MACRO_GRID_X)
    bottom = snap_up(core[1], MACRO_GRID_Y)
    slots = []
    cursor = start
    for pair in range(pairs):
        # Keep a whole site between back-to-back macros: a sliver gap breaks their metal spacing
        left = snap_up(cursor + (SITE_WIDTH if pair else 0.0), SITE_WIDTH)
        right = snap_up(left + width + channel, SITE_WIDTH)
        cursor = right + width
        slots.append({"set": 0, "pair": pair, "x": left, "y": bottom, "orient": "MY"})
        slots.append({"set": 1, "pair": pair, "x": right, "y": bottom, "orient": "R0"})

    # Keep cells out of strips beside the macro row that are too narrow for taps
    top = bottom + height
    end = snap_up(cursor, SITE_WIDTH)
    narrow = 2 * halo_x + float(env["ROW_MIN_WIDTH"])
    blockages = [box for box in ([core[0], core[1], start, top], [end, core[1], core[2], top])
                 if 0 < box[2] - box[0] < narrow]

    # Pins on the channel edge: ingest at the west end, block parameters next, clock and test in the middle,
    # emit at the east end
    span = die_width
    pin_groups = [
        {"ports": "ingest_*", "edge": "top", "begin": 0.03 * span, "end": 0.24 * span},
        {"ports": "block_*", "edge": "top", "begin": 0.24 * span, "end": 0.46 * span},
        {"ports": "rst_n scan_en test_mode scan_in* scan_out*", "edge": "top", "begin": 0.47 * span, "end": 0.53 * span},
        {"ports": "emit_*", "edge": "top", "begin": 0.78 * span, "end": 0.97 * span},
    ]
    pin_points = [{"port": "clk", "edge": "top", "at": snap(span / 2, 0.048)}]

    # Macros are listed by index, set major, as the buffer numbers them
    slots.sort(key=lambda slot: (slot["set"], slot["pair"]))
    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "macros": slots,
        "macro_size": [width, height],
        "row_area_um2": round(free, 1),
        "blockages": blockages,
        "pin_groups": pin_groups,
        "pin_points": pin_points,
    }


def output_die(env, logic_area):
    """Output die at the level's aspect, its width on the partition grid and its rows holding the cells at the target."""
    utilization = float(env["CORE_UTILIZATION"]) / 100
    margin = float(env["CORE_MARGIN"])
    aspect = float(env["DIE_ASPECT"])
    core_area = logic_area / utilization
    die_width = snap(math.sqrt(core_area * aspect) + 2 * margin, MACRO_GRID_X)
    die_height = snap(core_area / (die_width - 2 * margin) + 2 * margin, 2 * ROW_HEIGHT)
    return die_width, die_height


def output_plan(env, logic_area):
    """No macros; lane buses and block parameters on the west edge, the mapper port on the east edge."""
    margin = float(env["CORE_MARGIN"])
    die_width, die_height = frozen_outline(env) or output_die(env, logic_area)

    # Pins in a stretch of each long edge centred on the partition, which faces the channel's mouth at the top
    span = min(float(env["OUTPUT_PIN_SPAN"]), die_height)
    start = (die_height - span) / 2
    pin_groups = [
        {"ports": "block_*", "edge": "left", "begin": start + 0.08 * span, "end": start + 0.30 * span},
        {"ports": "emit_*", "edge": "left", "begin": start + 0.30 * span, "end": start + 0.70 * span},
        {"ports": "rst_n scan_en test_mode scan_in* scan_out*", "edge": "left", "begin": start + 0.72 * span,
         "end": start + 0.80 * span},
        {"ports": "m_axis_*", "edge": "right", "begin": start + 0.20 * span, "end": start + 0.80 * span},
    ]
    pin_points = [{"port": "clk", "edge": "left", "at": snap(die_height / 2, 0.048)}]
    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": [margin, margin, die_width - margin, die_height - margin],
        "row_area_um2": round((die_width - 2 * margin) * (die_height - 2 * margin), 1),
        "macros": [],
        "blockages": [],
        "pin_groups": pin_groups,
        "pin_points": pin_points,
    }


def top_die(env, lane_size, output_size):
    """Top die around two lane rows, the channels, the output partition with its port strip, and the top's own
    west strip, whose rows hold the top's placed cells beside the channel at the level's utilization"""
    lane_width, lane_height = lane_size
    output_width = output_size[0]
    margin = float(env["CORE_MARGIN"])
    channel = float(env["CHANNEL_HEIGHT"])
    utilization = float(env["CORE_UTILIZATION"]) / 100
    halo = float(env["MACRO_ROWS_HALO_X"])
    east_gap = float(env["OUTPUT_EAST_GAP"])
    south = snap_up(margin, PARTITION_GRID)
    north = snap_down(south + lane_height + channel, PARTITION_GRID)
    die_height = snap_up(north + lane_height + margin, 2 * ROW_HEIGHT)
    strip_width = float(env["TOP_STRIP_CELLS"]) / utilization / float(env["TOP_STRIP_BAND"]) + halo
    die_width = snap_up(2 * margin + strip_width + 2 * lane_width + channel + output_width + east_gap, MACRO_GRID_X)
    return die_width, die_height


def top_plan(env, logic_area):
    """Top logic strip at the west, lanes 2 x 2 around the central channel, the output partition on the east edge."""
    lane = read_plan(env["LANE_PLAN"])
    output = read_plan(env["OUTPUT_PLAN"])
    lane_width, lane_height = lane["die"][2], lane["die"][3]
    output_width, output_height = output["die"][2], output["die"][3]
    margin = float(env["CORE_MARGIN"])
    channel = float(env["CHANNEL_HEIGHT"])
    die_width, die_height = frozen_outline(env) or top_die(env, (lane_width, lane_height), (output_width, output_height))

    # Partitions, on the pin tracks of both directions: the output partition a strip of rows short of the east
    # edge, for the mapper port's buffers, the lanes west of it across a channel that its west pins face, and the
    # top's own strip what is left at the west
    south = snap_up(margin, PARTITION_GRID)
    north = snap_down(south + lane_height + channel, PARTITION_GRID)
    output_x = snap_down(die_width - margin - float(env["OUTPUT_EAST_GAP"]) - output_width, PARTITION_GRID)
    east = snap_up(output_x - channel - lane_width, PARTITION_GRID)
    west = snap_down(east - lane_width, PARTITION_GRID)
    channel_middle = (south + lane_height + north) / 2
    slots = [
        {"instance": "u_lane0", "x": west, "y": south, "orient": "R0"},
        {"instance": "u_lane2", "x": east, "y": south, "orient": "R0"},
        {"instance": "u_lane1", "x": west, "y": north, "orient": "MX"},
        {"instance": "u_lane3", "x": east, "y": north, "orient": "MX"},
        {"instance": "u_output", "x": output_x,
         "y": snap(channel_middle - output_height / 2, PARTITION_GRID), "orient": "R0"},
    ]

    # Pins: ingest beside the channel on the west edge, mapper on the east edge, configuration on the south edge
    # by the clock corner, and reset and test on the west edge below the ingest, since the narrow strip's south
    # edge holds the configuration port alone
    pin_groups = [
        {"ports": "s_axis_*", "edge": "left", "begin": channel_middle - 30, "end": channel_middle + 30},
        {"ports": "m_axis_*", "edge": "right", "begin": channel_middle - 30, "end": channel_middle + 30},
        {"ports": "apb_* irq presetn", "edge": "bottom", "begin": 10.0, "end": west - 2.0},
        {"ports": "rst_n scan_en test_mode scan_in* scan_out*", "edge": "left", "begin": 10.0,
         "end": channel_middle - 32},
    ]
    pin_points = [
        {"port": "clk", "edge": "bottom", "at": 4.032},
        {"port": "pclk", "edge": "bottom", "at": 8.064},
    ]
    # Keep cells out of the east column beyond the stretches where u_output's pins face the channel and the
    # mapper port: with rows there, placement spread the queue along u_output, 300 um from its other half
    core = [margin, margin, die_width - margin, die_height - margin]
    output_y = slots[-1]["y"]
    west_pins = [group for group in output["pin_groups"] if group["edge"] == "left"]
    pins_low = output_y + min(group["begin"] for group in west_pins) - 5.0
    pins_high = output_y + max(group["end"] for group in west_pins) + 5.0
    mapper_low = channel_middle - 35.0
    mapper_high = channel_middle + 35.0
    column = [east + lane_width, output_x, output_x + output_width, core[2]]
    blockages = [
        [column[0], core[1], column[1], pins_low],
        [column[0], pins_high, column[1], core[3]],
        [column[1], core[1], column[2], output_y],
        [column[1], output_y + output_height, column[2], core[3]],
        [column[2], core[1], column[3], mapper_low],
        [column[2], mapper_high, column[3], core[3]],
    ]

    core_area = (die_width - 2 * margin) * (die_height - 2 * margin)
    partitions = 4 * lane_width * lane_height + output_width * output_height
    return {
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "row_area_um2": round(core_area - partitions, 1),
        "macros": slots,
        "blockages": [[round(value, 3) for value in box] for box in blockages],
        "strip_band": [round(value, 3) for value in (core[0], channel_middle - float(env["TOP_STRIP_BAND"]) / 2,
                                                      west - float(env["MACRO_ROWS_HALO_X"]),
                                                      channel_middle + float(env["TOP_STRIP_BAND"]) / 2)],
        "channels": [[west, south + lane_height, output_x, north], [east + lane_width, south, output_x, north + lane_height]],
        "pin_groups": pin_groups,
        "pin_points": pin_points,
    }


def write_tcl(plan, path):
    with open(path, "w") as out:
        out.write("# Floorplan geometry\n")
        out.write("set plan_die {%s}\n" % " ".join("%.3f" % v for v in plan["die"]))
        out.write("set plan_core {%s}\n" % " ".join("%.3f" % v for v in plan["core"]))
        out.write("set plan_macros {\n")
        for slot in plan["macros"]:
            name = slot.get("instance", "")
            out.write("  {%s %.3f %.3f %s}\n" % (name or "-", slot["x"], slot["y"], slot["orient"]))
        out.write("}\n")
        out.write("set plan_blockages {\n")
        for box in plan["blockages"]:
            out.write("  {%s}\n" % " ".join("%.3f" % v for v in box))
        out.write("}\n")
        out.write("set plan_pin_groups {\n")
        for group in plan["pin_groups"]:
            out.write("  {{%s} %s %.3f %.3f}\n" % (group["ports"], group["edge"], group["begin"], group["end"]))
        out.write("}\n")
        out.write("set plan_pin_points {\n")
        for point in plan["pin_points"]:
            out.write("  {%s %s %.3f}\n" % (point["port"], point["edge"], point["at"]))
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["lane", "output", "top"])
    parser.add_argument("cells", help="cell report of synthesis")
    parser.add_argument("plan", help="JSON plan to write; the Tcl plan goes beside it")
    args = parser.parse_args()

    env = os.environ
    logic, flops, macros = read_cells(args.cells)
    logic_area = logic + flops * SCAN_AREA_PER_FLOP
    plan = {"lane": lane_plan, "output": output_plan, "top": top_plan}[args.level](env, logic_area)
    plan["level"] = args.level
    plan["cell_area_um2"] = round(logic_area, 1)
    plan["flops"] = flops
    plan["target_utilization_pct"] = float(env["CORE_UTILIZATION"])
    plan["outline_frozen"] = frozen_outline(env) is not None

    print("floorplan: %s cells %.1f um2 with scan (%d flops), die %.3f x %.3f um, %.1f%% of the row area"
          % (args.level, logic_area, flops, plan["die"][2], plan["die"][3], 100 * logic_area / plan["row_area_um2"]))
    with open(args.plan, "w") as out:
        json.dump(plan, out, indent=1)
    write_tcl(plan, os.path.splitext(args.plan)[0] + ".tcl")


if __name__ == "__main__":
    main()
