#!/usr/bin/env python3
# Layout picture of a routed DEF

import argparse
import os
import re
import struct
import sys
import zlib

import numpy as np

from def_reader import DefError, matches_any, read_def, read_lef, read_settings, setting

ROTATED = ("E", "W", "FE", "FW")
ROUTE_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
PIN = re.compile(r"^\s*- (\S+) \+ NET \S+ .*\+ USE (\w+)")
PLACED = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)")

# Colours
BACKGROUND = (14, 16, 22)
EMPTY_GREY = 44
FULL_GREY = 214
MACRO_FILL = (38, 62, 104)
MACRO_EDGE = (225, 230, 240)
PIN_COLOUR = (230, 80, 200)
ROUTE_STOPS = [(0.0, (10, 12, 20)), (0.25, (30, 70, 160)), (0.5, (40, 170, 120)), (0.75, (245, 215, 50)), (1.0, (230, 50, 35))]


def lef_paths(platform, macros):
    lef_dir = os.path.join(platform, "lef")
    paths = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    paths += [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    paths += [os.path.join(lef_dir, f"{macro}.lef") for macro in sorted(macros)]
    return paths


def layer_pitches(path):
    """Return {layer: pitch in um} of the routing layers of a technology LEF"""
    pitches = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        # Take the last of two pitch values, which is the step across a horizontal layer such as M2
        elif layer and words[:1] == ["PITCH"] and layer not in pitches:
            pitches[layer] = float(words[-2] if words[-1] == ";" else words[-1])
        elif layer and words == ["END", layer]:
            layer = None
    return pitches


def read_route(path, units):
    """Return the signal pins and each layer's routed segments in um, from the PINS and NETS sections"""
    pins = []
    segments = {layer: [] for layer in ROUTE_LAYERS}
    section = None
    pin_name = None
    with open(path, errors="replace") as lines:
        for line in lines:
            if section is None:
                if line.startswith("PINS "):
                    section = "PINS"
                elif line.startswith("NETS "):
                    section = "NETS"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "PINS":
                found = PIN.match(line)
                if found:
                    pin_name = found.group(1) if found.group(2) == "SIGNAL" else None
                    continue
                found = PLACED.search(line)
                if found and pin_name:
                    pins.append((int(found.group(1)) / units, int(found.group(2)) / units))
                    pin_name = None
                continue
            found = SEGMENT.search(line)
            if not found or found.group(1) not in segments:
                continue
            x0, y0 = int(found.group(2)), int(found.group(3))
            x1 = x0 if found.group(4) == "*" else int(found.group(4))
            y1 = y0 if found.group(5) == "*" else int(found.group(5))
            segments[found.group(1)].append((x0, y0, x1, y1))
    if not any(segments.values()):
        raise DefError(f"no routed signal wires in {path}")
    return pins, {layer: np.array(boxes, dtype=np.float64).reshape(-1, 4) / units for layer, boxes in segments.items()}


def wire_length(segments, scale, width, height, oversample=4):
    """Return the wire length in um that falls in each pixel, straight segments only"""
    length = np.zeros((height, width))
    for horizontal in (True, False):
        if horizontal:
            chosen = segments[segments[:, 1] == segments[:, 3]]
            along, across, start, end = width, height, chosen[:, 0], chosen[:, 2]
            line = chosen[:, 1]
        else:
            chosen = segments[(segments[:, 0] == segments[:, 2]) & (segments[:, 1] != segments[:, 3])]
            along, across, start, end = height, width, chosen[:, 1], chosen[:, 3]
            line = chosen[:, 0]
        if len(chosen) == 0:
            continue
        low = np.clip(np.minimum(start, end) * scale * oversample, 0, along * oversample).astype(np.int64)
        high = np.clip(np.maximum(start, end) * scale * oversample, 0, along * oversample).astype(np.int64)
        row = np.clip((line * scale).astype(np.int64), 0, across - 1)
        fine = along * oversample + 1
        steps = np.bincount(row * fine + low, minlength=across * fine) - np.bincount(row * fine + high, minlength=across * fine)
        covered = np.cumsum(steps.reshape(across, fine), axis=1)[:, :-1]
        per_pixel = covered.reshape(across, along, oversample).sum(axis=2) / (scale * oversample)
        length += per_pixel if horizontal else per_pixel.T
    return length


def cell_area(boxes, scale, width, height, oversample=4):
    """Return the share of each pixel that the boxes (x0, y0, x1, y1 in um) cover"""
    fine_width, fine_height = width * oversample, height * oversample
    x0 = np.clip(np.round(boxes[:, 0] * scale * oversample), 0, fine_width).astype(np.int64)
    x1 = np.clip(np.round(boxes[:, 2] * scale * oversample), 0, fine_width).astype(np.int64)
    y0 = np.clip(np.round(boxes[:, 1] * scale * oversample), 0, fine_height).astype(np.int64)
    y1 = np.clip(np.round(boxes[:, 3] * scale * oversample), 0, fine_height).astype(np.int64)
    size = (fine_height + 1) * (fine_width + 1)

    def index(y, x):
        return y * (fine_width + 1) + x

    steps = (np.bincount(index(y0, x0), minlength=size) - np.bincount(index(y0, x1), minlength=size)
             - np.bincount(index(y1, x0), minlength=size) + np.bincount(index(y1, x1), minlength=size))
    covered = steps.reshape(fine_height + 1, fine_width + 1).cumsum(axis=0).cumsum(axis=1)[:-1, :-1]
    return covered.reshape(height, oversample, width, oversample).mean(axis=(1, 3))


def smooth(values, radius):
    """Average over a square of (2 radius + 1) pixels"""
    padded = np.pad(values, radius, mode="edge")
    summed = padded.cumsum(axis=0).cumsum(axis=1)
    summed = np.pad(summed, ((1, 0), (1, 0)))
    size = 2 * radius + 1
    total = summed[size:, size:] - summed[:-size, size:] - summed[size:, :-size] + summed[:-size, :-size]
    return total / (size * size)


def ramp(values, stops):
    """Map values in 0..1 onto colours between the stops"""
    points = [stop for stop, _ in stops]
    channels = [np.interp(values, points, [colour[index] for _, colour in stops]) for index in range(3)]
    return np.stack(channels, axis=-1)


def write_png(path, image, notes):
    """Write an indexed PNG, which keeps the few flat colours of the picture small"""
    height, width, _ = image.shape
    colours, index = np.unique(image.reshape(-1, 3), axis=0, return_inverse=True)
    if len(colours) > 256:
        raise DefError(f"the picture has {len(colours)} colours, more than an indexed PNG holds")
    index = index.reshape(height, width).astype(np.uint8)
    raw = b"".join(b"\x00" + index[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    text = b"".join(chunk(b"tEXt", key.encode() + b"\x00" + value.encode()) for key, value in notes.items())
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", colours.astype(np.uint8).tobytes()) + text
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    return len(colours)


def panel(values, macros, pins, scale, margin, fill):
    """Frame a die-sized map, outline the macros and mark the pins in the margin"""
    height, width, _ = values.shape
    image = np.empty((height + 2 * margin, width + 2 * margin, 3))
    image[:] = BACKGROUND
    image[margin:margin + height, margin:margin + width] = values
    for x0, y0, x1, y1 in macros:
        left, right = margin + int(round(x0 * scale)), margin + int(round(x1 * scale))
        bottom, top = margin + int(round(y0 * scale)), margin + int(round(y1 * scale))
        if fill:
            image[bottom:top, left:right] = MACRO_FILL
        image[bottom:top, left] = image[bottom:top, right - 1] = MACRO_EDGE
        image[bottom, left:right] = image[top - 1, left:right] = MACRO_EDGE

    # Mark each pin on its nearest edge
    for x, y in pins:
        column, row = margin + int(x * scale), margin + int(y * scale)
        distances = (x * scale, width - x * scale, y * scale, height - y * scale)
        side = distances.index(min(distances))
        if side == 0:
            image[row, 1:margin - 1] = PIN_COLOUR
        elif side == 1:
            image[row, margin + width + 1:-1] = PIN_COLOUR
        elif side == 2:
            image[1:margin - 1, column] = PIN_COLOUR
        else:
            image[margin + height + 1:-1, column] = PIN_COLOUR
    return image


def picture(args):
    # Read the masters and the layer pitches
    settings = read_settings(args.settings)
    macro_masters = set(setting(settings, "macro_masters"))
    skipped = setting(settings, "filler_cells") + setting(settings, "tap_master")
    if "FLOW_HOME" not in os.environ:
        raise DefError("FLOW_HOME is not set, so the platform's LEFs cannot be found")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    print(f"layout_picture: reading LEFs from {platform}/lef", flush=True)
    sizes, _ = read_lef(lef_paths(platform, macro_masters))
    pitches = layer_pitches(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    missing = [layer for layer in ROUTE_LAYERS if layer not in pitches]
    if missing:
        raise DefError(f"no PITCH for {' '.join(missing)} in the technology LEF")

    # Sort the components into macros and logic cells
    print(f"layout_picture: reading {args.def_file}", flush=True)
    layout = read_def(args.def_file)
    units = layout.units
    macros = []
    cells = []
    for component in layout.components:
        if component.master not in sizes:
            raise DefError(f"no LEF SIZE for {component.master}")
        if component.x is None:
            continue
        width, height, kind = sizes[component.master]
        if component.orient in ROTATED:
            width, height = height, width
        x = (component.x - layout.die[0]) / units
        y = (component.y - layout.die[1]) / units
        if component.master in macro_masters:
            macros.append((x, y, x + width, y + height))
        elif kind not in ("CORE WELLTAP", "CORE SPACER") and not matches_any(component.master, skipped):
            cells.append((x, y, x + width, y + height))
    if not macros or not cells:
        raise DefError(f"{len(macros)} macros and {len(cells)} logic cells placed, so there is nothing to draw")

    print("layout_picture: reading the pins and the routed wires", flush=True)
    pins, segments = read_route(args.def_file, units)
    origin = np.array(layout.die[:2] * 2) / units
    pins = [(x - origin[0], y - origin[1]) for x, y in pins]
    segments = {layer: boxes - origin for layer, boxes in segments.items()}

    # Size the die to the picture
    die_width = (layout.die[2] - layout.die[0]) / units
    die_height = (layout.die[3] - layout.die[1]) / units
    scale = (args.width - 2 * args.margin) / die_width
    width = args.width - 2 * args.margin
    height = int(round(die_height * scale))

    # Grey the logic cells by the share of area they cover
    covered = smooth(cell_area(np.array(cells), scale, width, height), int(round(1.0 * scale)))
    covered = np.round(covered * args.grey_levels) / args.grey_levels
    grey = EMPTY_GREY + (FULL_GREY - EMPTY_GREY) * covered
    placement = panel(np.repeat(grey[:, :, None], 3, axis=2), macros, pins, scale, args.margin, True)

    # Colour the signal wire over the track length of M2 to M7
    wire = np.zeros((height, width))
    tracks = 0.0
    for layer in ROUTE_LAYERS:
        wire += wire_length(segments[layer], scale, width, height)
        tracks += 1.0 / (pitches[layer] * scale * scale)
    share = smooth(wire / tracks, int(round(1.5 * scale)))
    print(f"layout_picture: {len(cells)} logic cells, {len(macros)} macros, {len(pins)} signal pins, "
          f"{sum(len(boxes) for boxes in segments.values())} wire segments ({wire.sum() / 1e6:.3f} m), "
          f"the busiest spot fills {100.0 * share.max():.1f}% of the tracks", flush=True)
    steps = np.round(np.clip(share / args.full_share, 0.0, 1.0) * args.route_levels) / args.route_levels
    route = panel(ramp(steps, ROUTE_STOPS), macros, pins, scale, args.margin, False)

    # Stack the placement above the route, north up
    image = np.concatenate([route, placement], axis=0)[::-1]
    notes = {"Software": "scripts/layout_picture.py", "Source": os.path.basename(args.def_file),
             "Description": f"Above: logic cells, macros and pins. Below: signal wire of M2 to M7, red at "
                            f"{100.0 * args.full_share:.0f}% of the tracks or more."}
    colours = write_png(args.png_file, np.ascontiguousarray(image.round().astype(np.uint8)), notes)
    print(f"layout_picture: wrote {args.png_file}, {image.shape[1]} x {image.shape[0]}, {colours} colours, "
          f"{os.path.getsize(args.png_file)} bytes")


def main():
    parser = argparse.ArgumentParser(description="Picture of a routed DEF: the placement above and the route density below.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--margin", type=int, default=10)
    parser.add_argument("--full-share", type=float, default=0.8)
    parser.add_argument("--grey-levels", type=int, default=8)
    parser.add_argument("--route-levels", type=int, default=16)
    args = parser.parse_args()
    try:
        picture(args)
    except (DefError, OSError, ValueError) as error:
        print(f"layout_picture: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
