#!/usr/bin/env python3
"""Render the congestion map that flow/scripts/grt_map.tcl writes (CSV) as a PNG.

Usage: grt_map.py MAP.csv OUT.png [TITLE]

Three bands, top to bottom: the worst layer of each bin, M2 to M5, M6 and M7.
Colour by demand over supply: blue under 0.5, green to 0.8, yellow to 1.0,
red above 1.0, grey where the layers have no tracks (macro obstructions).
Prints the bins over 0.9 per layer and the ten worst bins. Fails on a missing
or empty file or a line it cannot read.
"""
import csv
import struct
import sys
import zlib


def colour(ratio):
    if ratio is None:
        return (90, 90, 90)
    if ratio < 0.5:
        t = ratio / 0.5
        return (0, int(60 + 120 * t), int(160 + 60 * t))
    if ratio < 0.8:
        t = (ratio - 0.5) / 0.3
        return (int(40 * t), int(180 + 40 * t), int(120 - 120 * t))
    if ratio <= 1.0:
        t = (ratio - 0.8) / 0.2
        return (int(200 + 55 * t), int(220 - 40 * t), 0)
    return (230, 0, 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: grt_map.py MAP.csv OUT.png [TITLE]")
    cells = {}
    with open(sys.argv[1], newline="") as handle:
        reader = csv.DictReader(handle)
        expected = ["layer", "col", "row", "x_um", "y_um", "demand_um", "supply_um"]
        if reader.fieldnames != expected:
            sys.exit(f"grt_map: header {reader.fieldnames} is not {expected}")
        for number, line in enumerate(reader, start=2):
            try:
                key = (line["layer"], int(line["col"]), int(line["row"]))
                cells[key] = (float(line["demand_um"]), float(line["supply_um"]),
                              float(line["x_um"]), float(line["y_um"]))
            except (TypeError, ValueError) as error:
                sys.exit(f"grt_map: line {number} unreadable: {error}")
    if not cells:
        sys.exit("grt_map: no bins in the map")
    cols = max(k[1] for k in cells) + 1
    rows = max(k[2] for k in cells) + 1
    bands = [("all", ["M2", "M3", "M4", "M5", "M6", "M7"]), ("M2-M5", ["M2", "M3", "M4", "M5"]),
             ("M6-M7", ["M6", "M7"])]
    scale = 3
    gap = 4
    height = len(bands) * rows * scale + (len(bands) - 1) * gap
    width = cols * scale
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    ratios = []
    for band, (name, layers) in enumerate(bands):
        for col in range(cols):
            for row in range(rows):
                worst = None
                for layer in layers:
                    demand, supply, x, y = cells.get((layer, col, row), (0.0, 0.0, 0.0, 0.0))
                    if supply < 1.0:
                        if demand > 0:
                            worst = max(worst or 0.0, 9.99)
                        continue
                    ratio = demand / supply
                    worst = ratio if worst is None else max(worst, ratio)
                    if band == 0:
                        ratios.append((ratio, layer, x, y))
                rgb = colour(worst)
                top = band * (rows * scale + gap) + (rows - 1 - row) * scale
                for dy in range(scale):
                    for dx in range(scale):
                        pixels[top + dy][col * scale + dx] = rgb
    write_png(sys.argv[2], pixels, width, height)
    title = sys.argv[3] if len(sys.argv) > 3 else sys.argv[1]
    print(f"grt_map: {title}: {cols} x {rows} bins, bands {', '.join(b[0] for b in bands)} top to bottom")
    for layer in ["M2", "M3", "M4", "M5", "M6", "M7"]:
        own = [r for r in ratios if r[1] == layer]
        over = sum(1 for r in own if r[0] > 0.9)
        print(f"  {layer}: {len(own)} bins with tracks, {over} over 0.9, worst {max(r[0] for r in own):.2f}")
    for ratio, layer, x, y in sorted(ratios, reverse=True)[:10]:
        print(f"  {layer} at ({x:.0f}, {y:.0f}) um: {ratio:.2f}")


if __name__ == "__main__":
    main()
