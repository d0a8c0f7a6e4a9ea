#!/usr/bin/env python3
"""IR drop maps of the rails. Run: tests/ir_maps.py IR_FOLDER --nets VDD,VSS --out FOLDER"""
import argparse
import math
import re
import struct
import sys
import zlib
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# bins along the longer side, at least a micron each, and the picture's size in pixels
BINS = 300
PICTURE = 900

# glyphs five rows high for the labels, one string a row
GLYPHS = {
    "0": ["###", "#.#", "#.#", "#.#", "###"], "1": [".#.", "##.", ".#.", ".#.", "###"],
    "2": ["###", "..#", "###", "#..", "###"], "3": ["###", "..#", "###", "..#", "###"],
    "4": ["#.#", "#.#", "###", "..#", "..#"], "5": ["###", "#..", "###", "..#", "###"],
    "6": ["###", "#..", "###", "#.#", "###"], "7": ["###", "..#", "..#", "..#", "..#"],
    "8": ["###", "#.#", "###", "#.#", "###"], "9": ["###", "#.#", "###", "..#", "###"],
    ".": ["...", "...", "...", "...", ".#."], "-": ["...", "...", "###", "...", "..."],
    " ": ["...", "...", "...", "...", "..."], "_": ["...", "...", "...", "...", "###"],
    "A": [".#.", "#.#", "###", "#.#", "#.#"], "D": ["##.", "#.#", "#.#", "#.#", "##."],
    "O": ["###", "#.#", "#.#", "#.#", "###"], "S": ["###", "#..", "###", "..#", "###"],
    "V": ["#.#", "#.#", "#.#", "#.#", ".#."], "W": ["#.#", "#.#", "#.#", "###", "#.#"],
    "m": [".....", ".....", "####.", "#.#.#", "#.#.#"], "u": ["...", "...", "#.#", "#.#", "###"],
    "x": ["...", "...", "#.#", ".#.", "#.#"],
}

# blue, cyan, green, yellow, red
RAMP = [(0, 0, 160), (0, 170, 230), (40, 190, 60), (250, 220, 0), (220, 20, 20)]


class MapError(Exception):
    pass


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(fraction), len(RAMP) - 2)
    part = fraction - index
    low, high = RAMP[index], RAMP[index + 1]
    return tuple(round(a + (b - a) * part) for a, b in zip(low, high))


def nominal_voltage(folder, net, given):
    if net in given:
        return given[net]
    log = folder / f"{net}.log"
    if log.is_file():
        match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log.read_text())
        if match:
            return float(match.group(1))
    raise MapError(f"{net}: no supply voltage in {log} and none given with --supply {net}=VOLTS")


def read_voltages(path):
    if not path.is_file():
        raise MapError(f"{path} is missing")
    points = []
    with open(path) as stream:
        first = stream.readline()
        if not first:
            raise MapError(f"{path} is empty")
        if [field.strip() for field in first.split(",")] != HEADER:
            raise MapError(f"{path}:1: unexpected header: {first.strip()}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError(f"{len(fields)} fields")
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError("not a finite number")
            except ValueError as error:
                raise MapError(f"{path}:{number}: unparsed line ({error}): {line.strip()}")
            points.append((x, y, volts, fields[0], fields[2]))
    if not points:
        raise MapError(f"{path} has a header and no data")
    return points


def write_png(path, width, height, pixels):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * width * height * 3)

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(rgb)

    def text(self, x, y, words, scale=2):
        for character in words:
            glyph = GLYPHS.get(character, GLYPHS[" "])
            for row, bits in enumerate(glyph):
                for column, bit in enumerate(bits):
                    if bit == "#":
                        for dy in range(scale):
                            for dx in range(scale):
                                self.put(x + column * scale + dx, y + row * scale + dy, (0, 0, 0))
            x += (len(glyph[0]) + 1) * scale


def extent(readings):
    """Lowest and highest x and y over the points of every net."""
    points = [point for net_points in readings.values() for point in net_points]
    return (min(point[0] for point in points), max(point[0] for point in points),
            min(point[1] for point in points), max(point[1] for point in points))


def draw(net, points, supply, out, frame):
    """Worst drop of the points in each bin, north up, with a scale bar; returns the figures of the net."""
    drops = [((supply - volts) if supply > 0 else volts) * 1000.0 for _, _, volts, _, _ in points]
    worst = max(range(len(points)), key=drops.__getitem__)
    x_low, x_high, y_low, y_high = frame
    # Bins of a micron or more hold several rows of cells, so the map shows no stripes at the row pitch.
    step = max(max(x_high - x_low, y_high - y_low) / BINS, 1.0)
    bin_columns = int((x_high - x_low) / step) + 1
    bin_rows = int((y_high - y_low) / step) + 1
    zoom = max(1, PICTURE // max(bin_columns, bin_rows))
    columns = bin_columns * zoom
    rows = bin_rows * zoom
    # A rail that reaches only block pins (VDD_SW at the top, one point a partition) would show single pixels,
    # so each point of a sparse net fills a square of bins around it.
    spread = 2 if len(points) * 20 < bin_columns * bin_rows else 0
    grid = [None] * (bin_columns * bin_rows)
    for (x, y, _, _, _), drop in zip(points, drops):
        row = bin_rows - 1 - int((y - y_low) / step)
        column = int((x - x_low) / step)
        for near_row in range(max(row - spread, 0), min(row + spread + 1, bin_rows)):
            for near_column in range(max(column - spread, 0), min(column + spread + 1, bin_columns)):
                cell = near_row * bin_columns + near_column
                if grid[cell] is None or drop > grid[cell]:
                    grid[cell] = drop

    top_drop = max(drops[worst], 1e-9)
    margin = 12
    title = 28
    bar = 24
    canvas = Canvas(columns + 3 * margin + bar + 60, rows + title + 2 * margin)
    for row in range(rows):
        for column in range(columns):
            value = grid[(row // zoom) * bin_columns + column // zoom]
            rgb = (225, 225, 225) if value is None else colour(value / top_drop)
            canvas.put(margin + column, title + margin + row, rgb)

    # worst point
    worst_column = margin + int((points[worst][0] - x_low) / step * zoom)
    worst_row = title + margin + rows - 1 - int((points[worst][1] - y_low) / step * zoom)
    for offset in range(-6, 7):
        canvas.put(worst_column + offset, worst_row, (0, 0, 0))
        canvas.put(worst_column, worst_row + offset, (0, 0, 0))

    # scale bar, 0 at the bottom
    bar_x = 2 * margin + columns
    for row in range(rows):
        rgb = colour(1.0 - row / max(rows - 1, 1))
        for column in range(bar):
            canvas.put(bar_x + column, title + margin + row, rgb)
    canvas.text(bar_x + bar + 4, title + margin, f"{top_drop:.2f}")
    canvas.text(bar_x + bar + 4, title + margin + rows - 10, "0")
    canvas.text(margin, 6, f"{net} mV {x_high - x_low:.0f}x{y_high - y_low:.0f} um")
    picture = out / f"{net}.png"
    write_png(picture, canvas.width, canvas.height, canvas.pixels)
    return drops[worst], points[worst], sum(drops) / len(drops), picture


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="signoff's ir folder, with NET.voltage.csv for each net")
    parser.add_argument("--nets", default="VDD,VSS", help="comma separated, such as VDD_AO,VDD_SW,VSS at the top")
    parser.add_argument("--out", required=True, help="folder for NET.png")
    parser.add_argument("--supply", action="append", default=[], metavar="NET=VOLTS",
                        help="nominal voltage where NET.log doesn't give it")
    args = parser.parse_args()
    folder = Path(args.folder)
    out = Path(args.out)
    given = {}
    for item in args.supply:
        net, _, volts = item.partition("=")
        try:
            given[net] = float(volts)
        except ValueError:
            raise MapError(f"--supply {item} is not NET=VOLTS")
    nets = [net for net in args.nets.split(",") if net]
    if not nets:
        raise MapError("no net named")
    out.mkdir(parents=True, exist_ok=True)

    supplies = {net: nominal_voltage(folder, net, given) for net in nets}
    reference = max([*supplies.values(), *given.values()])
    if reference <= 0:
        raise MapError("no net has a supply above 0 V, so there is no reference for the percentages")
    readings = {net: read_voltages(folder / f"{net}.voltage.csv") for net in nets}
    # Every net of the run is drawn over the same extent, so that the maps of one level lie over each other.
    frame = extent(readings)
    print(f"{'net':<8} {'supply':>7} {'points':>8} {'worst mV':>9} {'worst %':>8} {'mean mV':>8}  location")
    for net in nets:
        points = readings[net]
        worst, point, mean, picture = draw(net, points, supplies[net], out, frame)
        x, y, _, instance, layer = point
        print(f"{net:<8} {supplies[net]:>6.3f}V {len(points):>8} {worst:>9.3f} {worst / reference / 10:>7.2f}% "
              f"{mean:>8.3f}  ({x:.2f}, {y:.2f}) um, {instance} on {layer}, map {picture}")
    print(f"ir_maps PASS: {', '.join(nets)} mapped in {out}")


if __name__ == "__main__":
    try:
        main()
    except (MapError, OSError) as error:
        print(f"ir_maps FAIL: {error}")
        sys.exit(1)
    except Exception as error:  # a crash is a failure, never a pass
        print(f"ir_maps FAIL: {type(error).__name__}: {error}")
        sys.exit(1)
