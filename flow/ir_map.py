# ============================================================================
# ir_map.py: IR drop map of each core rail as a PNG
# ============================================================================

import argparse
import csv
import json
import os
import re
import struct
import sys
import zlib

PIXEL_UM = 4.0
TEXT_SCALE = 2
BACKGROUND = (255, 255, 255)
EMPTY = (225, 225, 225)
INK = (0, 0, 0)
OVER_BAR = (200, 0, 200)

RAILS = ("VDD", "VSS")

# The specification's limit holds at 1.25 times the virus power, and a
# static drop scales with the current
POWER_SCALE = 1.25


def fail(message):
    sys.exit(f"ir_map: {message}")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_json(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    try:
        return json.load(open(path))
    except ValueError as error:
        fail(f"cannot read {path}: {error}")


def read_drops(path):
    """(x, y, volts) of each cell supply pin."""
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    points = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        wanted = {"X location", "Y location", "Voltage"}
        if not reader.fieldnames or not wanted <= set(reader.fieldnames):
            fail(f"{path} has no columns {', '.join(sorted(wanted))}")
        for row in reader:
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except ValueError:
                fail(f"{path}: unreadable row {row}")
    if not points:
        fail(f"{path} holds no voltages")
    return points


def drop_item(report, net):
    """Share, bar and millivolts of a rail, as the ir check reports them."""
    for item in report["checks"]["ir"].get("items") or []:
        if item["name"] == f"drop/{net}":
            found = re.match(r"([-\d.e+]+) % \(at most ([\d.e+]+)\), ([-\d.e+]+) mV at (\S+)", item["text"])
            if not found:
                fail(f"cannot read the drop of {net}: {item['text']}")
            return float(found.group(1)), float(found.group(2)), float(found.group(3)), found.group(4)
    fail(f"the ir check reports no drop for {net}")


def setup_wns(report):
    """The run's setup slack: a figure of the whole run, else of its slack check."""
    value = report.get("figures", {}).get("setup_slack_ns")
    if value is None:
        value = report.get("checks", {}).get("slack", {}).get("figures", {}).get("setup_slack_ns")
    value = value["value"] if isinstance(value, dict) else value
    return value if isinstance(value, (int, float)) else None


# ----------------------------------------------------------------------------
# Text
# ----------------------------------------------------------------------------

# 5 x 7 glyphs, one row of five pixels per group
GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 01111 10001 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "j": "00010 00000 00110 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10001 10001",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 11110 10000 10000",
    "q": "00000 00000 01101 10011 01111 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01110 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 01111 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
}


def draw_text(image, x, y, text, colour=INK):
    for char in text:
        rows = GLYPHS.get(char, GLYPHS.get(char.upper(), GLYPHS[" "])).split()
        for row_index, row in enumerate(rows):
            for column, bit in enumerate(row):
                if bit == "1":
                    fill(image, x + column * TEXT_SCALE, y + row_index * TEXT_SCALE, TEXT_SCALE, TEXT_SCALE, colour)
        x += 6 * TEXT_SCALE


# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------

def fill(image, x, y, width, height, colour):
    for row in range(max(0, y), min(len(image), y + height)):
        line = image[row]
        for column in range(max(0, x), min(len(line), x + width)):
            line[column] = colour


def heat(fraction):
    """Blue through green and yellow to red, for 0 to 1 of the bar."""
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, image):
    height = len(image)
    width = len(image[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


# ----------------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------------

def read_rail(report, folder, net):
    """Report figures of one rail and the drop at each of its pins."""
    share, bar_pct, millivolts, place = drop_item(report, net)
    if share <= 0:
        fail(f"the ir check gives {net} a drop of {share} %")
    supply = millivolts / share * 100 / 1e3
    name = f"{net}.voltage.csv"
    points = read_drops(os.path.join(folder, name))

    # A power rail is measured down from its supply, which the report
    # gives only to three digits, so it is taken from the lowest pin.
    if sum(volts for _, _, volts in points) / len(points) > supply / 2:
        top = min(volts for _, _, volts in points) + millivolts / 1e3
        if abs(top - supply) > 0.01 * supply:
            fail(f"{name}: the report's drop and share give {supply:.3f} V, the pins {top:.3f} V")
        supply = top
        points = [(x, y, supply - volts) for x, y, volts in points]
    worst = max(point[2] for point in points)
    if abs(1e3 * worst - millivolts) > 0.01 * millivolts + 0.01:
        fail(f"{name} gives {1e3 * worst:.3f} mV at worst, the report {millivolts:.3f} mV")
    return {"share": share, "bar": bar_pct, "millivolts": millivolts, "place": place, "supply": supply,
            "points": points}


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def draw_map(path, title, net, rail, wns, worse):
    points = rail["points"]
    bar_volts = rail["bar"] / 100 * rail["supply"]

    # Raster of the worst drop in each pixel
    x_low = min(point[0] for point in points)
    y_low = min(point[1] for point in points)
    x_high = max(point[0] for point in points)
    y_high = max(point[1] for point in points)
    columns = int((x_high - x_low) / PIXEL_UM) + 1
    rows = int((y_high - y_low) / PIXEL_UM) + 1
    cells = {}
    for x, y, drop in points:
        column = int((x - x_low) / PIXEL_UM)
        row = rows - 1 - int((y - y_low) / PIXEL_UM)
        for key in ((column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)):
            if 0 <= key[0] < columns and 0 <= key[1] < rows:
                cells[key] = max(cells.get(key, 0.0), drop)

    lines = [
        title,
        f"{net}{', the worse rail' if worse else ''}, at the virus power:",
        f"  worst drop {rail['millivolts']:.2f} mV = {rail['share']:.2f} % of {rail['supply']:.2f} V, "
        f"bar {rail['bar']:.2f} %",
        f"at {POWER_SCALE:g} times the virus power:",
        f"  worst drop {POWER_SCALE * rail['millivolts']:.2f} mV = {POWER_SCALE * rail['share']:.2f} %, "
        f"limit {POWER_SCALE * rail['bar']:.2f} %",
        f"setup WNS {wns:+.3f} ns",
    ]
    margin = 20
    legend = 240
    line_height = 22
    text_height = len(lines) * line_height + 20
    width = max(columns + 2 * margin + legend, 2 * margin + max(len(line) for line in lines) * 6 * TEXT_SCALE)
    image = [[BACKGROUND] * width for _ in range(rows + 2 * margin + text_height)]
    fill(image, margin, margin, columns, rows, EMPTY)
    for (column, row), drop in cells.items():
        colour = OVER_BAR if drop > bar_volts else heat(drop / bar_volts)
        image[margin + row][margin + column] = colour

    # Scale from 0 to the bar, also read at the scaled power
    scale_x = margin + columns + 30
    for step in range(rows):
        fraction = 1.0 - step / max(rows - 1, 1)
        fill(image, scale_x, margin + step, 24, 1, heat(fraction))
    fill(image, scale_x, margin - 14, 24, 10, OVER_BAR)
    draw_text(image, scale_x + 30, margin - 16, "over")
    draw_text(image, scale_x + 30, margin + 4, f"{1e3 * bar_volts:.1f} mV")
    draw_text(image, scale_x + 30, margin + 24, f"x{POWER_SCALE:g}: {POWER_SCALE * 1e3 * bar_volts:.1f} mV")
    draw_text(image, scale_x + 30, margin + rows - 14, "0 mV")

    text_y = margin + rows + 16
    for index, line in enumerate(lines):
        draw_text(image, margin, text_y + index * line_height, line)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="out folder of a signoff run with power and ir")
    parser.add_argument("png", help="picture path; each rail's map gets the rail name added (ir_map_VDD.png)")
    parser.add_argument("--timing", help="report.json that holds the setup slack, if not the run's own")
    parser.add_argument("--name", help="run name in the title; default: the run folder's name")
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    report = read_json(report_path)
    if "ir" not in report.get("checks", {}):
        fail(f"{report_path} has no ir check")
    timing = read_json(args.timing) if args.timing else report
    wns = setup_wns(timing)
    if wns is None:
        fail(f"{args.timing or report_path} holds no setup_slack_ns")

    folder = os.path.join(args.run, "ir")
    if not os.path.isdir(folder):
        fail(f"no ir folder {folder}")
    rails = {}
    for net in RAILS:
        rail = read_rail(report, folder, net)
        rails[net] = rail
        print(f"{net:<6} {len(rail['points']):>7} pins  {rail['millivolts']:7.2f} mV  {rail['share']:5.2f} % of "
              f"{rail['supply']:.2f} V  bar {rail['bar']:.2f} %  x{POWER_SCALE:g} {POWER_SCALE * rail['share']:.2f} %  "
              f"at {rail['place']}")
    worse = max(rails, key=lambda net: rails[net]["share"])

    title = args.name or os.path.basename(os.path.normpath(args.run))
    stem = args.png[:-len(".png")] if args.png.endswith(".png") else args.png
    for net, rail in rails.items():
        path = f"{stem}_{net}.png"
        draw_map(path, title, net, rail, wns, net == worse)
        print(f"{net} map in {path}")
    print(f"{worse} is the worse rail: {rails[worse]['millivolts']:.2f} mV, {rails[worse]['share']:.2f} % against "
          f"{rails[worse]['bar']:.2f} %; setup WNS {wns:+.3f} ns")


if __name__ == "__main__":
    main()
