# ============================================================================
# ir_map.py: IR drop maps of the core rails as PNG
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
LINE_HEIGHT = 22
MARGIN = 20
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
    """Share, bar, millivolts, instance and place of a rail's worst drop, as the ir check reports them."""
    for item in report["checks"]["ir"].get("items") or []:
        if item["name"] == f"drop/{net}":
            found = re.match(r"([-\d.e+]+) % \(at most ([\d.e+]+)\), ([-\d.e+]+) mV at (\S+)"
                             r"(?: \(([-\d.e+]+), ([-\d.e+]+)\))?", item["text"])
            if not found:
                fail(f"cannot read the drop of {net}: {item['text']}")
            place = (float(found.group(5)), float(found.group(6))) if found.group(5) else None
            return float(found.group(1)), float(found.group(2)), float(found.group(3)), found.group(4), place
    fail(f"the ir check reports no drop for {net}")


def slack(report, kind, corner):
    """Setup or hold WNS over every mode at one corner (slow or fast), from the run's figures
    setup_slack_MODE_CORNER_ns, else those of its slack check."""
    pattern = re.compile(rf"{kind}_slack_[a-z]+_{corner}_[^_]+_[^_]+_ns")
    for figures in (report.get("figures", {}), report.get("checks", {}).get("slack", {}).get("figures", {})):
        values = []
        for name, value in figures.items():
            value = value["value"] if isinstance(value, dict) else value
            if pattern.fullmatch(name) and isinstance(value, (int, float)):
                values.append(value)
        if values:
            return min(values)
    return None


def database(report, folder):
    """The database that the run judged: from the report's inputs, which hold only files inside the project,
    else from the run's layout export script."""
    found = sorted(path for path in report.get("inputs", {}) if path.endswith((".odb", ".def")))
    if found:
        return found[0]
    script = os.path.join(folder, "layout", "export.tcl")
    if os.path.isfile(script):
        found = re.search(r'set ::so::odb "([^"]+)"', open(script).read())
        if found:
            return found.group(1)
    return "database not listed"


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
# Runs
# ----------------------------------------------------------------------------

def read_rail(report, folder, net):
    """Report figures of one rail and the drop at each of its pins."""
    share, bar_pct, millivolts, instance, place = drop_item(report, net)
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
    if place is None:
        place = next((x, y) for x, y, drop in points if drop == worst)
    return {"net": net, "share": share, "bar": bar_pct, "millivolts": millivolts, "instance": instance,
            "place": place, "supply": supply, "points": points}


def read_run(folder, timing_path, name, database_name=None):
    """Both rails of a sign-off run with an ir check, and the WNS of its timing."""
    report_path = os.path.join(folder, "report.json")
    report = read_json(report_path)
    if "ir" not in report.get("checks", {}):
        fail(f"{report_path} has no ir check")
    timing = read_json(timing_path) if timing_path else report
    setup = slack(timing, "setup", "slow")
    hold = slack(timing, "hold", "fast")
    if setup is None or hold is None:
        fail(f"{timing_path or report_path} holds no setup slack at the slow corner and hold slack at the fast one")

    ir_folder = os.path.join(folder, "ir")
    if not os.path.isdir(ir_folder):
        fail(f"no ir folder {ir_folder}")
    rails = {net: read_rail(report, ir_folder, net) for net in RAILS}
    worse = max(rails, key=lambda net: rails[net]["share"])
    timing_name = os.path.basename(os.path.dirname(os.path.abspath(timing_path))) if timing_path else None
    return {"name": name or os.path.basename(os.path.normpath(folder)),
            "database": database_name or database(report, folder),
            "rails": rails, "worse": worse, "setup": setup, "hold": hold, "timing_name": timing_name}


def run_lines(run, shown):
    """Text under a map: the run, both rails at the virus power and scaled, and the WNS."""
    lines = [f"{run['name']}: {run['database']}", f"map: {shown}, the worse rail" if shown == run["worse"]
             else f"map: {shown}; {run['worse']} is the worse rail"]
    for net in RAILS:
        rail = run["rails"][net]
        lines.append(f"{net} {rail['millivolts']:5.2f} mV {rail['share']:.3f} %, x{POWER_SCALE:g} "
                     f"{POWER_SCALE * rail['share']:.3f} % (limit {POWER_SCALE * rail['bar']:.2f} %)")
    rail = run["rails"][shown]
    lines.append(f"worst at {rail['instance']} ({rail['place'][0]:.1f}, {rail['place'][1]:.1f})")
    source = f" ({run['timing_name']})" if run["timing_name"] else ""
    lines.append(f"WNS setup {run['setup']:+.3f} ns at slow, hold {run['hold']:+.3f} ns at fast{source}")
    return lines


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def draw_map(rail, top_volts, lines):
    """Image of one rail: worst drop per pixel on a scale from 0 to top_volts, then the text."""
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

    text_height = len(lines) * LINE_HEIGHT + 20
    width = max(columns + 2 * MARGIN, 2 * MARGIN + max(len(line) for line in lines) * 6 * TEXT_SCALE)
    image = [[BACKGROUND] * width for _ in range(rows + 2 * MARGIN + text_height)]
    fill(image, MARGIN, MARGIN, columns, rows, EMPTY)
    for (column, row), drop in cells.items():
        colour = OVER_BAR if drop > bar_volts else heat(drop / top_volts)
        image[MARGIN + row][MARGIN + column] = colour

    # Square round the worst pin
    column = MARGIN + int((rail["place"][0] - x_low) / PIXEL_UM)
    row = MARGIN + rows - 1 - int((rail["place"][1] - y_low) / PIXEL_UM)
    for half in (12, 13):
        fill(image, column - half, row - half, 2 * half + 1, 1, INK)
        fill(image, column - half, row + half, 2 * half + 1, 1, INK)
        fill(image, column - half, row - half, 1, 2 * half + 1, INK)
        fill(image, column + half, row - half, 1, 2 * half + 1, INK)
    text_y = MARGIN + rows + 16
    for index, line in enumerate(lines):
        draw_text(image, MARGIN, text_y + index * LINE_HEIGHT, line)
    return image, rows


def draw_scale(height, rows, top_volts, bar_volts):
    """Colour scale from 0 to top_volts beside a map of so many rows, with the bar and its scaled value."""
    lines = ["over the bar", f"bar {1e3 * bar_volts:.1f} mV",
             f"x{POWER_SCALE:g}: {POWER_SCALE * 1e3 * bar_volts:.1f} mV"]
    width = 60 + max(len(line) for line in lines) * 6 * TEXT_SCALE + MARGIN
    image = [[BACKGROUND] * width for _ in range(height)]
    for step in range(rows):
        fill(image, 0, MARGIN + step, 24, 1, heat(1.0 - step / max(rows - 1, 1)))
    draw_text(image, 30, MARGIN, f"{1e3 * top_volts:.2f} mV")
    draw_text(image, 30, MARGIN + rows - 14, "0 mV")
    fill(image, 30, MARGIN + rows // 2 + 2, 24, 10, OVER_BAR)
    for index, line in enumerate(lines):
        draw_text(image, 60, MARGIN + rows // 2 + index * LINE_HEIGHT, line)
    return image


def side_by_side(images):
    height = max(len(image) for image in images)
    rows = []
    for row in range(height):
        line = []
        for image in images:
            width = len(image[0])
            line.extend(image[row] if row < len(image) else [BACKGROUND] * width)
        rows.append(line)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="out folder of a signoff run with power and ir")
    parser.add_argument("png", help="picture path; without --before each rail's map gets the rail name added "
                                    "(ir_map_VDD.png)")
    parser.add_argument("--timing", help="report.json that holds the setup and hold WNS, if not the run's own")
    parser.add_argument("--name", help="run name under the map; default: the run folder's name")
    parser.add_argument("--before", help="out folder of the run before the fixes: one picture then shows the "
                                         "worse rail of each run side by side, on one scale")
    parser.add_argument("--before-timing", help="report.json with the WNS of the run before the fixes")
    parser.add_argument("--before-name", help="name of the run before the fixes")
    parser.add_argument("--database", help="database named under the map, in place of the run's own entry")
    parser.add_argument("--before-database", help="database of the run before the fixes, named under its map")
    parser.add_argument("--rails", action="store_true", help="both rails of the run in one picture, side by side")
    args = parser.parse_args()

    after = read_run(args.run, args.timing, args.name, args.database)
    runs = ([read_run(args.before, args.before_timing, args.before_name, args.before_database), after]
            if args.before else [after])
    for run in runs:
        for net, rail in run["rails"].items():
            print(f"{run['name']:<16} {net:<4} {len(rail['points']):>7} pins  {rail['millivolts']:6.2f} mV  "
                  f"{rail['share']:6.3f} % of {rail['supply']:.2f} V  x{POWER_SCALE:g} "
                  f"{POWER_SCALE * rail['share']:6.3f} % (limit {POWER_SCALE * rail['bar']:.2f} %)  "
                  f"at {rail['instance']} ({rail['place'][0]:.1f}, {rail['place'][1]:.1f})")
        print(f"{run['name']:<16} WNS setup {run['setup']:+.3f} ns at slow, hold {run['hold']:+.3f} ns at fast")

    stem = args.png[:-len(".png")] if args.png.endswith(".png") else args.png
    if args.before:
        shown = [(run, run["rails"][run["worse"]]) for run in runs]
        pictures = [(args.png, shown)]
    elif args.rails:
        pictures = [(args.png, [(after, rail) for rail in after["rails"].values()])]
    else:
        pictures = [(f"{stem}_{net}.png", [(after, rail)]) for net, rail in after["rails"].items()]
    for path, maps in pictures:
        top = max(rail["millivolts"] for _, rail in maps) / 1e3
        drawn = [draw_map(rail, top, run_lines(run, rail["net"])) for run, rail in maps]
        images = [image for image, _ in drawn]
        bar = maps[0][1]["bar"] / 100 * maps[0][1]["supply"]
        images.append(draw_scale(max(len(image) for image in images), drawn[0][1], top, bar))
        write_png(path, side_by_side(images))
        print(f"{' and '.join(run['name'] + ' ' + rail['net'] for run, rail in maps)} in {path}")

    if args.before:
        before = runs[0]
        for net in RAILS:
            old = before["rails"][net]["millivolts"]
            new = after["rails"][net]["millivolts"]
            print(f"{net}: {old:.2f} mV before, {new:.2f} mV after ({100 * (new - old) / old:+.1f} %)")


if __name__ == "__main__":
    main()
