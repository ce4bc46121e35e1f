#!/usr/bin/env python3
# ============================================================================
# ir_map.py : IR maps and strap currents from sign-off's ir folder
# ============================================================================

import argparse
import math
import os
import re
import struct
import sys
import zlib

HEADER_VOLTAGE = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
HEADER_CURRENT = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sign-off files
# ----------------------------------------------------------------------------

def read_log(folder, net):
    path = os.path.join(folder, f"{net}.log")
    if not os.path.exists(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()
    supply = re.search(r"^Supply voltage\s*:\s*(\S+) V", text, re.M)
    worst = re.search(r"^Worstcase IR drop:\s*(\S+) V", text, re.M)
    if not supply or not worst:
        raise InputError(f"{path} gives no supply voltage or worst drop")
    return float(supply.group(1)), float(worst.group(1))


def read_voltages(folder, net, rail_volts):
    path = os.path.join(folder, f"{net}.voltage.csv")
    if not os.path.exists(path):
        raise InputError(f"{path} is missing")
    points = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != HEADER_VOLTAGE:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise InputError(f"{path}: line {number} is cut short")
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise InputError(f"{path}: line {number} has {len(fields)} fields")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise InputError(f"{path}: line {number} is not numeric")
            drop = rail_volts - volts if rail_volts > 0 else volts
            points.append((x, y, drop, fields[0]))
    if not points:
        raise InputError(f"{path} holds no points")
    return points


def read_currents(folder, net):
    path = os.path.join(folder, f"{net}.current.csv")
    if not os.path.exists(path):
        raise InputError(f"{path} is missing")
    largest = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split(",")
        if header != HEADER_CURRENT:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 7 or not line.endswith("\n"):
                raise InputError(f"{path}: line {number} is cut short")
            low, high = sorted((fields[0], fields[3]), key=layer_order)
            key = low if low == high else f"{low}-{high}"
            amps = abs(float(fields[6]))
            if amps > largest.get(key, (0.0,))[0]:
                largest[key] = (amps, float(fields[1]), float(fields[2]))
    return largest


def layer_order(name):
    found = re.search(r"\d+", name)
    return int(found.group()) if found else 99


def lef_current_limits(lef):
    if not lef or not os.path.exists(lef):
        raise InputError(f"technology LEF {lef} is missing")
    limits = {}
    layer = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "DCCURRENTDENSITY" and layer:
                limits[layer] = " ".join(words[1:]).rstrip(" ;")
    return limits


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# 5 by 7 glyphs, one row a string of five columns
FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 11001 10101 10011 10001 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    " ": "00000 00000 00000 00000 00000 00000 00000", ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "-": "00000 00000 00000 11111 00000 00000 00000", "_": "00000 00000 00000 00000 00000 00000 11111",
    "%": "11000 11001 00010 00100 01000 10011 00011", "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000", "/": "00000 00001 00010 00100 01000 10000 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
}

BACKGROUND = 0
TEXT = 1
MARK = 2
COLOURS = 200
FIRST_COLOUR = 8


def palette():
    table = [(255, 255, 255), (0, 0, 0), (255, 0, 255)] + [(190, 190, 190)] * (FIRST_COLOUR - 3)
    stops = [(0.0, (20, 30, 140)), (0.25, (0, 140, 220)), (0.5, (40, 190, 90)),
             (0.75, (250, 210, 40)), (1.0, (200, 20, 20))]
    for index in range(COLOURS):
        share = index / (COLOURS - 1)
        for (low, first), (high, second) in zip(stops, stops[1:]):
            if low <= share <= high:
                t = (share - low) / (high - low)
                table.append(tuple(round(a + (b - a) * t) for a, b in zip(first, second)))
                break
    return table


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(width) for _ in range(height)]

    def put(self, x, y, value):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][x] = value

    def box(self, x0, y0, x1, y1, value):
        for y in range(max(0, y0), min(self.height, y1 + 1)):
            for x in range(max(0, x0), min(self.width, x1 + 1)):
                self.pixels[y][x] = value

    def text(self, x, y, words, value=TEXT):
        for character in words.upper():
            rows = FONT.get(character, FONT[" "]).split()
            for dy, row in enumerate(rows):
                for dx, bit in enumerate(row):
                    if bit == "1":
                        self.put(x + dx, y + dy, value)
            x += 6

    def write_png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        colours = palette()

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)))
            handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in colours)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def draw_map(points, title, lines, scale, path, pixels_per_um):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    x_low, y_low = min(xs), min(ys)
    width_um = max(xs) - x_low
    height_um = max(ys) - y_low
    margin = 10
    top = 12 + 10 * len(lines)
    bar = 60
    map_width = int(width_um * pixels_per_um) + 1
    map_height = int(height_um * pixels_per_um) + 1
    canvas = Canvas(max(map_width + 2 * margin + bar, 6 * len(title) + 2 * margin), map_height + top + margin)

    worst = max(points, key=lambda point: point[2])
    full = worst[2] * scale
    best = {}
    for x, y, drop, _ in points:
        column = int((x - x_low) * pixels_per_um)
        row = int((y - y_low) * pixels_per_um)
        if drop > best.get((column, row), -1.0):
            best[(column, row)] = drop
    # close the gaps between cell rows
    gaps = {}
    for (column, row) in best:
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                key = (column + dx, row + dy)
                if key not in best and 0 <= key[0] < map_width and 0 <= key[1] < map_height:
                    gaps[key] = max(gaps.get(key, -1.0), best[(column, row)])
    lonely = {key for key in best
              if not any((key[0] + dx, key[1] + dy) in best for dx in (-2, 0, 2) for dy in (-2, 0, 2) if dx or dy)}
    for key, drop in gaps.items():
        if not any((key[0] + dx, key[1] + dy) in lonely for dx in (-1, 0, 1) for dy in (-1, 0, 1)):
            best[key] = drop

    for (column, row), drop in best.items():
        level = FIRST_COLOUR + min(COLOURS - 1, int((COLOURS - 1) * drop * scale / full)) if full > 0 else FIRST_COLOUR
        x = margin + column
        y = top + map_height - 1 - row
        if (column, row) in lonely:
            canvas.box(x - 3, y - 3, x + 3, y + 3, level)
        else:
            canvas.put(x, y, level)

    # worst point: ring and cross hairs
    x = margin + int((worst[0] - x_low) * pixels_per_um)
    y = top + map_height - 1 - int((worst[1] - y_low) * pixels_per_um)
    for angle in range(0, 360, 4):
        canvas.put(x + round(7 * math.cos(math.radians(angle))), y + round(7 * math.sin(math.radians(angle))), MARK)
    for step in range(9, 16):
        for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step)):
            canvas.put(x + dx, y + dy, MARK)

    # colour bar with its ends in mV
    left = margin + map_width + 12
    for row in range(map_height):
        level = FIRST_COLOUR + int((COLOURS - 1) * (map_height - 1 - row) / max(1, map_height - 1))
        canvas.box(left, top + row, left + 8, top + row, level)
    canvas.text(left + 11, top, f"{full * 1e3:.1f}")
    canvas.text(left + 11, top + map_height - 7, "0 MV")

    canvas.text(margin, 3, title)
    for index, line in enumerate(lines):
        canvas.text(margin, 13 + 10 * index, line)
    canvas.write_png(path)
    return worst


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="IR maps and strap currents from a sign-off ir folder.")
    parser.add_argument("folder", help="sign-off ir folder with NET.voltage.csv, NET.current.csv and NET.log")
    parser.add_argument("--run", required=True, help="run name printed on the maps, such as 009")
    parser.add_argument("--level", required=True, help="design name, such as brv_top")
    parser.add_argument("--out", required=True, help="folder for the PNG files")
    parser.add_argument("--nets", default="VDD,VSS")
    parser.add_argument("--supply", type=float, default=0.70, help="supply of the corner, V, for percentages")
    parser.add_argument("--scale", type=float, default=1.25, help="load factor of the maps over the solved load")
    parser.add_argument("--pixels-per-um", type=float, default=1.0)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/asap7/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--widths", default="", help="strap widths in um for densities, such as M7=0.544,M8=2.0")
    parser.add_argument("--no-currents", action="store_true", help="skip the current files")
    arguments = parser.parse_args()

    try:
        os.makedirs(arguments.out, exist_ok=True)
        limits = None if arguments.no_currents else lef_current_limits(arguments.lef)
        widths = {}
        for item in filter(None, arguments.widths.split(",")):
            layer, value = item.split("=")
            widths[layer] = float(value)
        for net in arguments.nets.split(","):
            rail, logged = read_log(arguments.folder, net)
            points = read_voltages(arguments.folder, net, rail)
            supply = arguments.supply
            worst = max(points, key=lambda point: point[2])

            # A file cut at a line boundary loses points silently; the solver's own
            # worst drop must then still be in it.
            if abs(worst[2] - logged) > 1e-4:
                raise InputError(f"{net}: worst drop {worst[2] * 1e3:.2f} mV in the voltage file, "
                                 f"{logged * 1e3:.2f} mV in {net}.log")

            scaled = worst[2] * arguments.scale
            title = f"{arguments.level} {net} run {arguments.run}, {arguments.scale:g} x peak"
            lines = [f"worst {scaled * 1e3:.2f} mV ({100 * scaled / supply:.2f} %) at {worst[3]}",
                     f"({worst[0]:.1f}, {worst[1]:.1f}), peak {worst[2] * 1e3:.2f} mV"]
            path = os.path.join(arguments.out, f"ir_{arguments.level}_{net}.png")
            draw_map(points, title, lines, arguments.scale, path, arguments.pixels_per_um)
            print(f"ir_map: {arguments.level} {net} run {arguments.run}: {len(points)} points, "
                  f"peak {worst[2] * 1e3:.2f} mV ({100 * worst[2] / supply:.3f} %), "
                  f"{arguments.scale:g} x {scaled * 1e3:.2f} mV ({100 * scaled / supply:.3f} %) "
                  f"at {worst[3]} ({worst[0]:.3f}, {worst[1]:.3f}), {path}")

            if arguments.no_currents:
                continue
            largest = read_currents(arguments.folder, net)
            for key in sorted(largest, key=lambda name: (layer_order(name), name)):
                amps, x, y = largest[key]
                layers = key.split("-")
                limit = "; ".join(f"{layer} {limits[layer]}" for layer in layers if layer in limits)
                verdict = limit if limit else "no DCCURRENTDENSITY in the LEF, not judged"
                density = ""
                if key in widths:
                    density = f", {amps * arguments.scale * 1e3 / widths[key]:6.3f} mA/um over {widths[key]:g} um"
                print(f"ir_map: {arguments.level} {net} {key:7s} largest segment "
                      f"{amps * arguments.scale * 1e3:7.3f} mA at {arguments.scale:g} x "
                      f"({x:.3f}, {y:.3f}){density}, {verdict}")
    except (InputError, OSError) as error:
        print(f"ir_map: FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
