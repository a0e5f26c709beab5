# ============================================================================
# congestion_map.py: routing demand against capacity from global routes
# ============================================================================

# Each global-route guide counts as one track along its layer in every bin
# that it crosses. Guides cover whole gcells and the pin and via patches,
# so the figure overstates the use that the router reports as overflow:
# compare runs with it, not against 1.0.

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ir_map import EMPTY, BACKGROUND, OVER_BAR, draw_text, fill, heat, write_png  # noqa: E402

FLOW_CONFIG = "flow/config.tcl"
BIN_UM = 20.0
PIXEL_UM = 4.0
LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
PITCH_UM = {"Metal1": 0.42, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
VERTICAL = {"Metal2", "Metal4"}
MACRO_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4"}


def fail(message):
    sys.exit(f"congestion_map: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def route_adjustment():
    text = open(FLOW_CONFIG).read()
    found = re.search(r"^set route_adjustment \{([^}]*)\}", text, re.M)
    if not found:
        fail(f"no route_adjustment in {FLOW_CONFIG}")
    words = found.group(1).split()
    adjustment = {layer: 0.0 for layer in LAYERS}
    for layer, value in zip(words[::2], words[1::2]):
        adjustment[layer] = float(value)
    return adjustment


def load(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    return database.getChip().getBlock()


# ----------------------------------------------------------------------------
# Demand and capacity
# ----------------------------------------------------------------------------

def usage(block, adjustment):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    size = round(BIN_UM * dbu)
    columns = (core.xMax() - core.xMin() + size - 1) // size
    rows = (core.yMax() - core.yMin() + size - 1) // size
    demand = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}

    guides = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer not in demand:
                continue
            box = guide.getBox()
            guides += 1
            for row in range(max(0, (box.yMin() - core.yMin()) // size), min(rows, (box.yMax() - core.yMin()) // size + 1)):
                for column in range(max(0, (box.xMin() - core.xMin()) // size), min(columns, (box.xMax() - core.xMin()) // size + 1)):
                    x1 = max(box.xMin(), core.xMin() + column * size)
                    x2 = min(box.xMax(), core.xMin() + (column + 1) * size)
                    y1 = max(box.yMin(), core.yMin() + row * size)
                    y2 = min(box.yMax(), core.yMin() + (row + 1) * size)
                    if x2 <= x1 or y2 <= y1:
                        continue
                    along = (y2 - y1) if layer in VERTICAL else (x2 - x1)
                    demand[layer][row][column] += along / size
    if guides == 0:
        fail("the database holds no global routes")

    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    ratio = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            x = core.xMin() + column * size + size // 2
            y = core.yMin() + row * size + size // 2
            covered = any(m[0] <= x < m[2] and m[1] <= y < m[3] for m in macros)
            worst = 0.0
            for layer in LAYERS:
                tracks = BIN_UM / PITCH_UM[layer] * (1.0 - adjustment[layer])
                if covered and layer in MACRO_LAYERS:
                    tracks = 0.0
                used = demand[layer][row][column]
                if used > 0.0:
                    worst = max(worst, used / tracks if tracks > 0.0 else 2.0)
            ratio[row][column] = worst
    return ratio, macros, guides


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def draw(path, title, block, ratio, macros):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    rows = len(ratio)
    columns = len(ratio[0])
    cell = round(BIN_UM / PIXEL_UM)
    top = 40
    image = [[BACKGROUND] * (columns * cell) for _ in range(rows * cell + top)]
    for row in range(rows):
        for column in range(columns):
            value = ratio[row][column]
            colour = EMPTY if value == 0.0 else (OVER_BAR if value > 1.0 else heat(value))
            fill(image, column * cell, top + (rows - 1 - row) * cell, cell, cell, colour)
    for x1, y1, x2, y2 in macros:
        px1 = round((x1 - core.xMin()) / dbu / PIXEL_UM)
        px2 = round((x2 - core.xMin()) / dbu / PIXEL_UM)
        py1 = top + rows * cell - round((y2 - core.yMin()) / dbu / PIXEL_UM)
        py2 = top + rows * cell - round((y1 - core.yMin()) / dbu / PIXEL_UM)
        for px in range(px1, px2):
            fill(image, px, py1, 1, 1, (0, 0, 0))
            fill(image, px, py2 - 1, 1, 1, (0, 0, 0))
        for py in range(py1, py2):
            fill(image, px1, py, 1, 1, (0, 0, 0))
            fill(image, px2 - 1, py, 1, 1, (0, 0, 0))
    draw_text(image, 4, 4, title)
    draw_text(image, 4, 22, "guide tracks over free tracks, worst of metal2 to metal5, 20 um bins")
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="database with global routes (groute.odb)")
    parser.add_argument("png", help="picture path")
    parser.add_argument("--name", required=True, help="run name in the title")
    args = parser.parse_args()

    block = load(args.odb)
    ratio, macros, guides = usage(block, route_adjustment())
    values = sorted(value for line in ratio for value in line if value > 0.0)
    over = sum(1 for value in values if value > 1.0)
    hot = sum(1 for value in values if value > 0.9)
    title = f"{args.name}: {over} bins over capacity, {hot} over 90%"
    draw(args.png, title, block, ratio, macros)
    print(f"congestion_map: {guides} guides, {len(values)} bins used, {hot} over 90%, {over} over capacity")


if __name__ == "__main__":
    main()
