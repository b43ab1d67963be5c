#!/usr/bin/env python3
"""Congestion map of a global route: routing demand over tracks in bins, over the macro outlines, as a PNG."""

import os
import re
import struct
import sys
import zlib

import numpy as np


def read_def(path):
    """Return the die box, the database units and the placed components."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = re.findall(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", text)
    return die, units, components


def macro_sizes(lef_dir, names):
    sizes = {}
    for name in names:
        path = os.path.join(lef_dir, name + ".lef")
        if os.path.exists(path):
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(path).read()).groups()
            sizes[name] = (float(width), float(height))
    return sizes


def read_map(path):
    """Yield (x, y, use) for each bin, use being the larger of the two directions."""
    with open(path) as lines:
        next(lines)
        for line in lines:
            x, y, horizontal, vertical = (float(v) for v in line.split(","))
            yield x, y, max(horizontal, vertical)


def colour(use):
    """Blue below half use, through green and yellow, to red at 100% and above."""
    stops = [(0.0, (20, 20, 60)), (0.5, (40, 90, 200)), (0.7, (40, 180, 80)), (0.85, (240, 220, 40)), (1.0, (230, 30, 30))]
    if use >= 1.0:
        return stops[-1][1]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if use <= high:
            share = (use - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    def_path, map_path, png_path = sys.argv[1:4]
    pixels_per_um = float(sys.argv[4]) if len(sys.argv) > 4 else 3.0
    die, units, components = read_def(def_path)
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    sizes = macro_sizes(lef_dir, {master for _, master, _, _, _ in components})
    width = int((die[2] - die[0]) / units * pixels_per_um)
    height = int((die[3] - die[1]) / units * pixels_per_um)
    image = np.full((height, width, 3), 24, dtype=np.uint8)

    def box_pixels(x0, y0, x1, y1):
        columns = slice(max(0, int(x0 * pixels_per_um)), min(width, int(np.ceil(x1 * pixels_per_um))))
        rows = slice(max(0, height - int(np.ceil(y1 * pixels_per_um))), min(height, height - int(y0 * pixels_per_um)))
        return rows, columns

    # Paint each bin by its use of the tracks
    print("congestion_map: painting bins")
    count = hot = 0
    for x, y, use in read_map(map_path):
        rows, columns = box_pixels(x, y, x + 5.0, y + 5.0)
        image[rows, columns] = colour(use)
        count += 1
        hot += use > 0.9

    # Outline the macros in white
    print("congestion_map: outlining macros")
    for _, master, x, y, _ in components:
        if master not in sizes:
            continue
        x0, y0 = int(x) / units, int(y) / units
        x1, y1 = x0 + sizes[master][0], y0 + sizes[master][1]
        rows, columns = box_pixels(x0, y0, x1, y1)
        outline = image[rows, columns]
        outline[0, :] = outline[-1, :] = outline[:, 0] = outline[:, -1] = (255, 255, 255)
    write_png(png_path, image)
    print(f"congestion_map: {count} bins, {hot} above 90% of their tracks, wrote {png_path}")


if __name__ == "__main__":
    main()
