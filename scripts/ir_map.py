#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py  Picture of the top's static drop on VDD and VSS
# ----------------------------------------------------------------------------

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tile_ir  # noqa: E402

SCALE = 2            # pixels a micron
MARGIN = 24
BAR = 18

# 5 x 7 glyphs, one string a row, for the labels
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    " ": ["00000"] * 7,
}


def fail(text):
    print(f"FAIL ir_map: {text}")
    sys.exit(1)


tile_ir.fail = fail


# Blue through green and yellow to red
def colour(fraction):
    stops = [(0.0, (20, 40, 140)), (0.35, (30, 150, 200)), (0.6, (80, 200, 80)), (0.8, (240, 220, 40)),
             (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, start), (high, end) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(start, end))
    return stops[-1][1]


def text(image, x, y, words, size=2, shade=(255, 255, 255)):
    for character in words:
        for row, bits in enumerate(GLYPHS[character]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = shade
        x += 6 * size


def frame(image, x0, y0, x1, y1, shade):
    image[y0:y1 + 1, [x0, x1]] = shade
    image[[y0, y1], x0:x1 + 1] = shade


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def die_size(top_def):
    text_def = Path(top_def).read_text()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text_def, re.M)[1])
    box = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text_def, re.M)
    return (int(box[3]) - int(box[1])) / scale, (int(box[4]) - int(box[2])) / scale


# Bump sites of the design specification, section 8.2
def bump_sites(width, height, pitch=50.0):
    x0 = pitch / 2 + (width - pitch * math.floor(width / pitch)) / 2
    y0 = pitch / 2 + (height - pitch * math.floor(height / pitch)) / 2
    return [(x0 + i * pitch, y0 + j * pitch, "VSS" if (i + j) % 2 else "VDD")
            for i in range(int((width - x0) // pitch) + 1) for j in range(int((height - y0) // pitch) + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="prefix of the top's NET.voltage.csv files")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    volts = tile_ir.nominal_volts(args.corner)
    width, height = die_size(args.top_def)
    outlines = tile_ir.tile_outlines(args.top_def, args.tile_lef)
    placed = tile_ir.masters(args.top_def)
    nets = {}
    for net, reference in (("VDD", volts), ("VSS", 0.0)):
        points = tile_ir.drops(f"{args.ir}{net}.voltage.csv", reference, placed)
        with open(f"{args.ir}{net}.voltage.csv") as stream:
            blocks = {row["Instance"]: abs(float(row["Voltage"]) - reference) for row in csv.DictReader(stream)
                      if row["Instance"] in outlines}
        nets[net] = (points, blocks)
    most = max(max(drop for _, _, drop in points) for points, _ in nets.values())
    top_mv = math.ceil(1e3 * most * 2) / 2

    panel_w, panel_h = round(width * SCALE), round(height * SCALE)
    image = np.full((2 * panel_h + 3 * MARGIN + 40, panel_w + 2 * MARGIN + 90, 3), 32, dtype=np.uint8)
    for index, (net, (points, blocks)) in enumerate(sorted(nets.items())):
        left, top = MARGIN, MARGIN + index * (panel_h + MARGIN + 20) + 20
        panel = np.full((panel_h, panel_w), -1.0)
        for name, (x0, y0, x1, y1) in outlines.items():
            panel[panel_h - round(y1 * SCALE):panel_h - round(y0 * SCALE), round(x0 * SCALE):round(x1 * SCALE)] = blocks[name]
        for x, y, drop in points:
            column, row = min(int(x * SCALE), panel_w - 1), min(panel_h - 1 - int(y * SCALE), panel_h - 1)
            panel[row, column] = max(panel[row, column], drop)
        shades = np.array([colour(step / 255) for step in range(256)], dtype=np.uint8)
        steps = np.clip(np.round(panel * 1e3 / top_mv * 255), 0, 255).astype(int)
        area = image[top:top + panel_h, left:left + panel_w]
        area[panel >= 0] = shades[steps[panel >= 0]]
        for name, (x0, y0, x1, y1) in outlines.items():
            frame(image, left + round(x0 * SCALE), top + panel_h - round(y1 * SCALE),
                  left + round(x1 * SCALE) - 1, top + panel_h - round(y0 * SCALE) - 1, (200, 200, 200))
        for x, y, bump_net in bump_sites(width, height):
            half = 8 * SCALE
            shade = (255, 255, 255) if bump_net == net else (120, 120, 120)
            frame(image, left + round(x * SCALE) - half, top + panel_h - round(y * SCALE) - half,
                  left + round(x * SCALE) + half, top + panel_h - round(y * SCALE) + half, shade)
        frame(image, left - 1, top - 1, left + panel_w, top + panel_h, (200, 200, 200))
        text(image, left, top - 18, f"{net} {1e3 * max(drop for _, _, drop in points):.2f} mV")

    # Scale
    x, y0, y1 = MARGIN + panel_w + 24, MARGIN + 20, image.shape[0] - MARGIN - 20
    for row in range(y0, y1):
        image[row, x:x + BAR] = colour((y1 - row) / (y1 - y0))
    for step in range(int(top_mv * 2) + 1):
        row = y1 - round(step / 2 / top_mv * (y1 - y0))
        image[row, x + BAR:x + BAR + 4] = (255, 255, 255)
        if step % 2 == 0:
            text(image, x + BAR + 9, row - 7, f"{step // 2}")
    text(image, x, y1 + 8, "mV")
    write_png(args.out, image)
    print(f"ir_map: {args.out}, {image.shape[1]} x {image.shape[0]} pixels, scale 0 to {top_mv} mV")


if __name__ == "__main__":
    main()
