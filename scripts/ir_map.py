#!/usr/bin/env python3
"""Static drop maps of one sign-off run, a PNG for each supply net."""

import argparse
import math
import os
import re
import struct
import sys
import zlib

NETS = ("VDD", "VSS")
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# The solver's log prints the supply to three digits, so it is matched to half of the last one.
LOGGED_SUPPLY_TOLERANCE = 0.005
# pin voltages are written to the microvolt
VOLTAGE_TOLERANCE = 1e-6
DIE_TOLERANCE = 0.01

# 5 x 7 glyphs over two rows of descent, one hex byte per row, bit 4 the left column
FONT = {
    " ": "00 00 00 00 00 00 00", ".": "00 00 00 00 00 0c 0c", ",": "00 00 00 00 00 0c 0c 04 08",
    "_": "00 00 00 00 00 00 1f", "-": "00 00 00 1f 00 00 00", "+": "00 04 04 1f 04 04 00",
    "=": "00 00 1f 00 1f 00 00", "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    "%": "18 19 02 04 08 13 03", ":": "00 0c 0c 00 0c 0c 00", "/": "00 01 02 04 08 10 00",
    "?": "0e 11 01 02 04 00 04",
    "0": "0e 11 13 15 19 11 0e", "1": "04 0c 04 04 04 04 0e", "2": "0e 11 01 02 04 08 1f",
    "3": "1f 02 04 02 01 11 0e", "4": "02 06 0a 12 1f 02 02", "5": "1f 10 1e 01 01 11 0e",
    "6": "06 08 10 1e 11 11 0e", "7": "1f 01 02 04 08 08 08", "8": "0e 11 11 0e 11 11 0e",
    "9": "0e 11 11 0f 01 02 0c",
    "A": "0e 11 11 1f 11 11 11", "B": "1e 11 11 1e 11 11 1e", "C": "0e 11 10 10 10 11 0e",
    "D": "1c 12 11 11 11 12 1c", "E": "1f 10 10 1e 10 10 1f", "F": "1f 10 10 1e 10 10 10",
    "G": "0e 11 10 17 11 11 0f", "H": "11 11 11 1f 11 11 11", "I": "0e 04 04 04 04 04 0e",
    "J": "07 02 02 02 02 12 0c", "K": "11 12 14 18 14 12 11", "L": "10 10 10 10 10 10 1f",
    "M": "11 1b 15 15 11 11 11", "N": "11 11 19 15 13 11 11", "O": "0e 11 11 11 11 11 0e",
    "P": "1e 11 11 1e 10 10 10", "Q": "0e 11 11 11 15 12 0d", "R": "1e 11 11 1e 14 12 11",
    "S": "0f 10 10 0e 01 01 1e", "T": "1f 04 04 04 04 04 04", "U": "11 11 11 11 11 11 0e",
    "V": "11 11 11 11 11 0a 04", "W": "11 11 11 15 15 15 0a", "X": "11 11 0a 04 0a 11 11",
    "Y": "11 11 0a 04 04 04 04", "Z": "1f 01 02 04 08 10 1f",
    "a": "00 00 0e 01 0f 11 0f", "b": "10 10 16 19 11 11 1e", "c": "00 00 0e 10 10 11 0e",
    "d": "01 01 0d 13 11 11 0f", "e": "00 00 0e 11 1f 10 0e", "f": "06 09 08 1c 08 08 08",
    "g": "00 00 0f 11 11 11 0f 01 0e", "h": "10 10 16 19 11 11 11", "i": "04 00 0c 04 04 04 0e",
    "j": "02 00 06 02 02 02 02 12 0c", "k": "10 10 12 14 18 14 12", "l": "0c 04 04 04 04 04 0e",
    "m": "00 00 1a 15 15 11 11", "n": "00 00 16 19 11 11 11", "o": "00 00 0e 11 11 11 0e",
    "p": "00 00 1e 11 11 11 1e 10 10", "q": "00 00 0f 11 11 11 0f 01 01", "r": "00 00 16 19 10 10 10",
    "s": "00 00 0e 10 0e 01 1e", "t": "08 08 1c 08 08 09 06", "u": "00 00 11 11 11 13 0d",
    "v": "00 00 11 11 11 0a 04", "w": "00 00 11 11 15 15 0a", "x": "00 00 11 0a 04 0a 11",
    "y": "00 00 11 11 11 11 0f 01 0e", "z": "00 00 1f 02 04 08 1f",
}

# colour scale from no drop to the scale's top
RAMP = [(0.0, (40, 40, 150)), (0.25, (40, 130, 220)), (0.5, (60, 190, 120)),
        (0.75, (240, 200, 40)), (1.0, (210, 40, 30))]
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
EMPTY = (225, 225, 225)


def fail(message):
    print(f"ir_map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# pins and their drop
def read_pins(path, net, supply):
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    with open(path, newline="") as source:
        text = source.read()
    if not text.strip():
        fail(f"{path} is empty")
    lines = text.split("\n")
    last = lines.pop()
    header = lines[0].rstrip("\r").split(",") if lines else []
    if header != HEADER:
        fail(f"{path}: header {(lines[0] if lines else last)[:80]!r} is not {','.join(HEADER)}")

    # A last line without its line end was cut off, even where its fields would parse.
    rows = [(number, line.rstrip("\r"), True) for number, line in enumerate(lines[1:], 2)]
    if last:
        rows.append((len(lines) + 1, last, False))
    pins = []
    for number, line, ended in rows:
        fields = line.split(",")
        try:
            if not ended or len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise ValueError
            x, y, volts = (float(field) for field in fields[3:])
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError
        except ValueError:
            reason = "" if ended else ", cut off before its line end"
            fail(f"{path} line {number}: unparsed row {line[:80]!r}{reason}")
        if net == "VDD" and volts > supply + VOLTAGE_TOLERANCE:
            fail(f"{path} line {number}: {fields[0]}/{fields[1]} at {volts:g} V, above the {supply:g} V supply")
        if net == "VSS" and volts < -VOLTAGE_TOLERANCE:
            fail(f"{path} line {number}: {fields[0]}/{fields[1]} at {volts:g} V, below ground")
        drop = supply - volts if net == "VDD" else volts
        pins.append((max(drop, 0.0), x, y, f"{fields[0]}/{fields[1]}"))
    if not pins:
        fail(f"{path} has no pins")
    return pins


def check_logged_supply(directory, net, supply):
    path = os.path.join(directory, f"{net}.log")
    if not os.path.isfile(path):
        fail(f"no solver log {path}")
    with open(path) as source:
        found = re.findall(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", source.read(), re.M)
    if len(found) != 1:
        fail(f"{path}: {len(found)} supply voltage lines, expected one")
    try:
        logged = float(found[0])
    except ValueError:
        fail(f"{path}: unparsed supply voltage {found[0]!r}")
    expected = supply if net == "VDD" else 0.0
    if abs(logged - expected) > LOGGED_SUPPLY_TOLERANCE:
        fail(f"{net} was solved at {logged:g} V, not at the {expected:g} V given")


def die_area(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    units = None
    with open(path) as source:
        for line in source:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                units = int(found.group(1))
            if re.match(r"\s*DIEAREA\b", line):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if units is None or len(points) < 2:
                    fail(f"{path}: unparsed DIEAREA {line.strip()!r}")
                xs = [x / units for x, _ in points]
                ys = [y / units for _, y in points]
                return min(xs), min(ys), max(xs), max(ys)
    fail(f"{path}: no DIEAREA")


# drawing
def ramp(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def scale_top(worst_mv):
    # the next round value above the worst drop, so that the bar's marks read plainly
    if worst_mv <= 0:
        return 1.0
    decade = 10 ** math.floor(math.log10(worst_mv))
    for step in (1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if step * decade >= worst_mv * (1 - 1e-9):
            return step * decade
    return 10 * decade


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(WHITE) * width * height)

    def fill(self, x, y, width, height, colour):
        x0, y0 = max(x, 0), max(y, 0)
        x1, y1 = min(x + width, self.width), min(y + height, self.height)
        if x1 <= x0:
            return
        run = bytes(colour) * (x1 - x0)
        for row in range(y0, y1):
            start = (row * self.width + x0) * 3
            self.pixels[start:start + len(run)] = run

    def frame(self, x, y, width, height, colour, thickness=1):
        self.fill(x, y, width, thickness, colour)
        self.fill(x, y + height - thickness, width, thickness, colour)
        self.fill(x, y, thickness, height, colour)
        self.fill(x + width - thickness, y, thickness, height, colour)

    def text(self, x, y, text, size=2, colour=BLACK):
        for index, char in enumerate(text):
            rows = FONT.get(char, FONT["?"]).split()
            left = x + index * 6 * size
            for row, bits in enumerate(rows):
                bits = int(bits, 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(left + column * size, y + row * size, size, size, colour)

    def write_png(self, path, comment):
        stride = self.width * 3
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        png = (b"\x89PNG\r\n\x1a\n"
               + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
               + chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1", "replace"))
               + chunk(b"IDAT", zlib.compress(raw, 9))
               + chunk(b"IEND", b""))
        with open(path + ".new", "wb") as target:
            target.write(png)
        os.replace(path + ".new", path)
        return len(png)


def text_width(text, size=2):
    return len(text) * 6 * size - size


def draw_map(pins, die, bins, title):
    x0, y0, x1, y1 = die
    width, height = x1 - x0, y1 - y0
    step = max(width, height) / bins
    columns, rows = max(1, math.ceil(width / step - 1e-9)), max(1, math.ceil(height / step - 1e-9))

    # worst drop in each bin
    grid = [[None] * columns for _ in range(rows)]
    for drop, x, y, _ in pins:
        column = min(int((x - x0) / step), columns - 1)
        row = min(int((y - y0) / step), rows - 1)
        if grid[row][column] is None or drop > grid[row][column]:
            grid[row][column] = drop
    worst = max(pins, key=lambda pin: pin[0])
    top_mv = scale_top(worst[0] * 1000)

    # The bins are square, so the die keeps its aspect ratio, and the last row and column are cut at its edge.
    zoom = max(1, 600 // bins)
    die_width = max(1, round(width / step * zoom))
    die_height = max(1, round(height / step * zoom))
    margin, line, size = 12, 22, 2
    labels = [f"{top_mv * share:.3g} mV" for share in (1, 0.5, 0)]
    map_x, map_y = margin + 1, margin + line * len(title) + 6
    bar_x = map_x + die_width + 1 + 16
    canvas_width = max(bar_x + 14 + 6 + max(text_width(label) for label in labels) + margin,
                       2 * margin + max(text_width(text) for text in title))
    canvas = Canvas(canvas_width, map_y + die_height + 1 + margin)

    for index, text in enumerate(title):
        canvas.text(margin, margin + index * line, text, size)

    colours = {}
    for row in range(rows):
        run = bytearray()
        for column in range(columns):
            drop = grid[row][column]
            colour = EMPTY if drop is None else ramp(drop * 1000 / top_mv)
            run += bytes(colour) * zoom
        colours[row] = bytes(run[:die_width * 3])
    for pixel_row in range(die_height):
        row = min((die_height - 1 - pixel_row) // zoom, rows - 1)
        start = ((map_y + pixel_row) * canvas.width + map_x) * 3
        canvas.pixels[start:start + die_width * 3] = colours[row]
    canvas.frame(map_x - 1, map_y - 1, die_width + 2, die_height + 2, BLACK)

    # the worst pin, ringed
    pin_x = map_x + round((worst[1] - x0) / step * zoom)
    pin_y = map_y + die_height - 1 - round((worst[2] - y0) / step * zoom)
    canvas.frame(pin_x - 6, pin_y - 6, 13, 13, BLACK, 2)
    canvas.frame(pin_x - 8, pin_y - 8, 17, 17, WHITE, 2)

    # colour bar with its top, middle and zero
    for pixel_row in range(die_height):
        canvas.fill(bar_x, map_y + pixel_row, 14, 1, ramp(1 - pixel_row / max(die_height - 1, 1)))
    canvas.frame(bar_x - 1, map_y - 1, 16, die_height + 2, BLACK)
    for index, label in enumerate(labels):
        mark_y = map_y + round(index * (die_height - 1) / 2)
        canvas.fill(bar_x + 14, mark_y, 4, 1, BLACK)
        label_y = min(max(mark_y - 7 * size // 2, map_y - 1), map_y + die_height + 1 - 7 * size)
        canvas.text(bar_x + 14 + 6, label_y, label, size)
    return canvas, worst, step, columns, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir", help="the run's ir folder, with VDD and VSS voltage files")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--supply", type=float, required=True, help="volts")
    parser.add_argument("--def", dest="def_file", help="die from the DEF's DIEAREA, else from the pins")
    parser.add_argument("--bins", type=int, default=120, help="bins along the die's longer side")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if not options.supply > 0:
        fail(f"supply {options.supply:g} V")
    if not 8 <= options.bins <= 600:
        fail(f"{options.bins} bins, expected 8 to 600")

    # every input read and checked before any picture is written
    nets = {}
    for net in NETS:
        check_logged_supply(options.ir, net, options.supply)
        nets[net] = read_pins(os.path.join(options.ir, f"{net}.voltage.csv"), net, options.supply)
    if options.def_file:
        die = die_area(options.def_file)
    else:
        every = [pin for pins in nets.values() for pin in pins]
        die = (min(pin[1] for pin in every), min(pin[2] for pin in every),
               max(pin[1] for pin in every), max(pin[2] for pin in every))
    if die[2] <= die[0] or die[3] <= die[1]:
        fail(f"die {die} has no area")
    for net, pins in nets.items():
        for _, x, y, name in pins:
            if not (die[0] - DIE_TOLERANCE <= x <= die[2] + DIE_TOLERANCE
                    and die[1] - DIE_TOLERANCE <= y <= die[3] + DIE_TOLERANCE):
                fail(f"{net} pin {name} at {x:g}, {y:g} um lies outside the die "
                     f"{die[0]:g} {die[1]:g} {die[2]:g} {die[3]:g}")

    os.makedirs(options.out, exist_ok=True)
    for net, pins in nets.items():
        drop, x, y, name = max(pins, key=lambda pin: pin[0])
        share = 100 * drop / options.supply
        title = [f"{options.level} {options.mode} {net} static drop",
                 f"worst {drop * 1000:.2f} mV, {share:.2f}% of {options.supply:g} V",
                 f"at x {x:.1f} y {y:.1f} um"]
        canvas, _, step, columns, rows = draw_map(pins, die, options.bins, title)
        path = os.path.join(options.out, f"ir_{options.level}_{options.mode}_{net}.png")
        size = canvas.write_png(path, f"{options.level} {options.mode} {net} static drop, "
                                      f"generated by scripts/ir_map.py from the sign-off run's voltage file")
        print(f"ir_map: {options.level} {options.mode} {net}: worst {drop * 1000:.3f} mV, {share:.3f}% of "
              f"{options.supply:g} V, at {x:.2f} {y:.2f} um ({name}); {len(pins)} pins, "
              f"{columns} x {rows} bins of {step:.1f} um; {path} {canvas.width} x {canvas.height}, "
              f"{size / 1000:.1f} kB")


if __name__ == "__main__":
    main()
