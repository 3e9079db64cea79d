#!/usr/bin/env python3
"""Draw a placement picture from the boxes that placement_picture.tcl writes."""

import struct
import sys
import zlib

import numpy as np

WIDTH = 720


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    boxes_path, png_path = sys.argv[1], sys.argv[2]
    boxes = {"die": [], "core": [], "macro": [], "cell": [], "pin": []}
    with open(boxes_path) as source:
        for line in source:
            kind, *values = line.split()
            boxes[kind].append([float(v) for v in values])
    die = boxes["die"][0]
    scale = WIDTH / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))

    # cell density per pixel
    print(f"placement_picture: {len(boxes['cell'])} cells, {len(boxes['macro'])} macros, {len(boxes['pin'])} pins")
    density = np.zeros((height, WIDTH))
    for x0, y0, x1, y1 in boxes["cell"]:
        cx = min(WIDTH - 1, int((x0 + x1) / 2 * scale))
        cy = min(height - 1, int((y0 + y1) / 2 * scale))
        density[cy, cx] += (x1 - x0) * (y1 - y0) * scale * scale
    kernel = 3
    padded = np.pad(density, kernel)
    smooth = sum(np.roll(np.roll(padded, dx, 0), dy, 1) for dx in range(-kernel, kernel + 1) for dy in range(-kernel, kernel + 1))
    smooth = smooth[kernel:-kernel, kernel:-kernel] / (2 * kernel + 1) ** 2
    shade = np.clip(smooth, 0.0, 1.0)

    rgb = np.full((height, WIDTH, 3), 255, dtype=np.uint8)
    for channel, full in enumerate((40, 110, 60)):
        rgb[:, :, channel] = (255 - shade * (255 - full)).astype(np.uint8)

    def fill(box, colour, outline_only=False):
        x0, y0, x1, y1 = (int(round(v * scale)) for v in box)
        x1 = max(x1, x0 + 1)
        y1 = max(y1, y0 + 1)
        if outline_only:
            rgb[y0:y1, x0] = colour
            rgb[y0:y1, x1 - 1] = colour
            rgb[y0, x0:x1] = colour
            rgb[y1 - 1, x0:x1] = colour
        else:
            rgb[y0:y1, x0:x1] = colour

    # draw SRAMs, pins and the core edge
    for box in boxes["macro"]:
        fill(box, (70, 110, 200))
        fill(box, (20, 40, 110), outline_only=True)
    for box in boxes["pin"]:
        grown = [box[0] - 0.6, box[1] - 0.6, box[2] + 0.6, box[3] + 0.6]
        fill(grown, (210, 40, 40))
    fill(boxes["core"][0], (120, 120, 120), outline_only=True)
    fill(die, (0, 0, 0), outline_only=True)

    # north up
    write_png(png_path, rgb[::-1].copy())
    print(f"placement_picture: wrote {png_path} ({WIDTH} x {height})")


if __name__ == "__main__":
    main()
