#!/usr/bin/env python3
"""Die outline and macro slots of portlandite, written to flow/floorplan.mk."""

import argparse
import math
import os
import re
import sys

SRAM_LEF_DIR = "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
BUFFER_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"
COEF_MACRO = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# grid of the kit
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

ASPECT = 1.3
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT
HALO = 40.0
BUFFER_CHANNEL = 150.0
SHORTEST_ROW_STRIP = 14.0
CHANNEL_DENSITY = 0.6


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def snap_up(value, pitch):
    return round(math.ceil(value / pitch - 1e-9) * pitch, 3)


def macro_size(name):
    if "PDK_ROOT" not in os.environ:
        sys.exit("floorplan: PDK_ROOT is not set")
    path = os.path.join(os.environ["PDK_ROOT"], SRAM_LEF_DIR, name + ".lef")
    with open(path) as lef:
        found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if not found:
        sys.exit(f"floorplan: no SIZE in {path}")
    return float(found.group(1)), float(found.group(2))


def outline(cell_area, utilization, macro_area):
    core_area = (cell_area + macro_area) / utilization

    # die of ASPECT, core inset by whole sites and rows
    # (ASPECT h - 2 mx)(h - 2 my) = core_area, solved for the die height h
    a = ASPECT
    b = -2 * (MARGIN_X + ASPECT * MARGIN_Y)
    c = 4 * MARGIN_X * MARGIN_Y - core_area
    die_height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap(die_height - 2 * MARGIN_Y, ROW_HEIGHT)
    core_width = snap(ASPECT * (core_height + 2 * MARGIN_Y) - 2 * MARGIN_X, SITE_WIDTH)
    return core_width, core_height


def tap_channel_for(extrapolator_area):
    buffer_width, _ = macro_size(BUFFER_MACRO)
    rows = extrapolator_area / (CHANNEL_DENSITY * buffer_width)
    return snap_up(2 * HALO + rows, ROW_HEIGHT)


def place(core_width, core_height, tap_channel):
    buffer_width, buffer_height = macro_size(BUFFER_MACRO)
    coef_width, _ = macro_size(COEF_MACRO)
    slots = []

    # west column, two facing pairs centred vertically
    column = 4 * buffer_height + 2 * BUFFER_CHANNEL + HALO
    y = snap((core_height - column) / 2, ROW_HEIGHT)
    for buffer in (0, 1):
        slots.append((f"u_buf{buffer}_ant0", BUFFER_MACRO, "MX", 0.0, y))
        y = snap(y + buffer_height + BUFFER_CHANNEL, ROW_HEIGHT)
        slots.append((f"u_buf{buffer}_ant1", BUFFER_MACRO, "R0", 0.0, y))
        y = snap_up(y + buffer_height + HALO, ROW_HEIGHT)

    # coefficients at the south edge under the centre strip, at least two halos
    # east of the west column
    coef_x = max(buffer_width + 2 * HALO, (core_width - coef_width) / 2)
    slots.append(("u_coef", COEF_MACRO, "MX", snap(coef_x, SITE_WIDTH), 0.0))

    # tap history on the east edge, near mid-height and clear of u_coef
    east_x = round(core_width - buffer_width, 3)
    pair = 2 * buffer_height + tap_channel
    y = snap((core_height - pair) / 2, ROW_HEIGHT)
    lowest = buffer_height + 2 * HALO + SHORTEST_ROW_STRIP
    if y < lowest:
        y = snap_up(lowest, ROW_HEIGHT)
    slots.append(("u_taps_ant0", BUFFER_MACRO, "MX", east_x, y))
    slots.append(("u_taps_ant1", BUFFER_MACRO, "R0", east_x, snap(y + buffer_height + tap_channel, ROW_HEIGHT)))
    return slots


def pockets(core_height, slots):
    """Placement blockages over the core's west edge above and below the west column.

    The global placer fills these pockets with logic whose nets then run north to south across the
    burst buffers, where no vertical track is free (global route of the committed outline overflowed
    there). Each box spans the column's width and its halo."""
    buffer_width, buffer_height = macro_size(BUFFER_MACRO)
    column = [y for name, _, _, _, y in slots if name.startswith("u_buf")]
    low = min(column) - HALO
    high = max(column) + buffer_height + HALO
    boxes = []
    if low > 0:
        boxes.append((0.0, 0.0, buffer_width + HALO, low))
    if high < core_height:
        boxes.append((0.0, high, buffer_width + HALO, core_height))
    return boxes


def report(cell_area, utilization, core_width, core_height, slots, macro_area, boxes):
    buffer_width, height = macro_size(BUFFER_MACRO)
    die_width = core_width + 2 * MARGIN_X
    die_height = core_height + 2 * MARGIN_Y
    where = {name: (x, y) for name, _, _, x, y in slots}
    lines = [
        f"die {die_width:.2f} x {die_height:.2f} um, ratio {die_width / die_height:.4f}",
        f"core {core_width:.2f} x {core_height:.2f} um, {core_width * core_height:.0f} um2",
        f"utilization {(cell_area + macro_area) / (core_width * core_height):.4f} (target {utilization})",
    ]
    for name, master, orient, x, y in slots:
        lines.append(f"  {name:12} {orient:2} at ({x + MARGIN_X:.2f}, {y + MARGIN_Y:.2f})")
    for low, high in (("u_buf0_ant0", "u_buf0_ant1"), ("u_buf1_ant0", "u_buf1_ant1"),
                      ("u_taps_ant0", "u_taps_ant1")):
        channel = where[high][1] - where[low][1] - height
        rows = int((channel - 2 * HALO) / ROW_HEIGHT)
        lines.append(f"  channel {low[:-5]}: {channel:.2f} um, {rows} rows between halos")
    strip = core_width - 2 * buffer_width - 2 * HALO
    lines.append(f"  centre strip: {strip:.2f} um between halos")
    blocked = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)
    for x1, y1, x2, y2 in boxes:
        lines.append(f"  placement blockage ({x1 + MARGIN_X:.2f}, {y1 + MARGIN_Y:.2f}) to "
                     f"({x2 + MARGIN_X:.2f}, {y2 + MARGIN_Y:.2f})")
    free = core_width * core_height - macro_area - blocked
    lines.append(f"  blocked {blocked:.0f} um2; cells over the core left free by macros and blockages "
                 f"{cell_area / free:.4f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-area", type=float, default=620000.0,
                        help="standard-cell area after scan and repair, um2")
    parser.add_argument("--utilization", type=float, default=0.53,
                        help="cells and macros over the core")
    parser.add_argument("--extrapolator-area", type=float, default=60000.0,
                        help="tap extrapolator cell area, which fills the tap-history channel, um2")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                         "floorplan.mk"))
    args = parser.parse_args()

    buffer_width, buffer_height = macro_size(BUFFER_MACRO)
    coef_width, coef_height = macro_size(COEF_MACRO)
    macro_area = 6 * buffer_width * buffer_height + coef_width * coef_height

    core_width, core_height = outline(args.cell_area, args.utilization, macro_area)
    slots = place(core_width, core_height, tap_channel_for(args.extrapolator_area))
    boxes = pockets(core_height, slots)
    summary = report(args.cell_area, args.utilization, core_width, core_height, slots, macro_area, boxes)

    die = (0, 0, core_width + 2 * MARGIN_X, core_height + 2 * MARGIN_Y)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    with open(args.output, "w") as out:
        out.write(f"# Generated by flow/floorplan.py --cell-area {args.cell_area:.0f} "
                  f"--utilization {args.utilization} --extrapolator-area {args.extrapolator_area:.0f}\n")
        out.write("\n".join("# " + line for line in summary) + "\n\n")
        out.write(f"FLOORPLAN_CELL_AREA = {args.cell_area:.0f}\n")
        out.write(f"FLOORPLAN_UTILIZATION = {args.utilization}\n")
        out.write(f"FLOORPLAN_MACRO_AREA = {macro_area:.0f}\n\n")
        out.write("export DIE_AREA = " + " ".join(f"{v:.3f}" for v in die) + "\n")
        out.write("export CORE_AREA = " + " ".join(f"{v:.3f}" for v in core) + "\n")
        out.write(f"export MACRO_PLACE_HALO = {HALO:g} {HALO:g}\n\n")
        out.write("# wrapper, master, orientation, lower-left x and y in the die\n")
        out.write("export MACRO_SLOTS = \\\n")
        rows = [f"  {name} {master} {orient} {x + MARGIN_X:.3f} {y + MARGIN_Y:.3f}"
                for name, master, orient, x, y in slots]
        out.write(" \\\n".join(rows) + "\n\n")
        out.write("# placement blockages over the pockets above and below the west column: x1 y1 x2 y2 in the die\n")
        out.write("export PLACE_BLOCKAGES = " + " ".join(
            f"{x1 + MARGIN_X:.3f} {y1 + MARGIN_Y:.3f} {x2 + MARGIN_X:.3f} {y2 + MARGIN_Y:.3f}"
            for x1, y1, x2, y2 in boxes) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
