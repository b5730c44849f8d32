#!/usr/bin/env python3
"""Draw the text list from layout_picture.tcl as a PNG."""

import struct
import sys
import zlib

import numpy as np

BACKGROUND = (255, 255, 255)
DIE_EDGE = (40, 40, 40)
CORE_EDGE = (160, 160, 160)
EMPTY_GREY = 248
FULL_GREY = 70
GREY_LEVELS = 16
HATCH = (90, 90, 90)
SOFT_TINT = (110, 120, 230)
PIN = (210, 0, 0)

MACRO_COLOURS = {
    "elorn_lane": (140, 180, 225),
    "fakeram_256x64": (235, 170, 90),
    "fakeregfile_64x64": (150, 200, 120),
}
SPARE_COLOURS = [(200, 150, 210), (120, 200, 200), (220, 210, 110), (200, 130, 130)]

# Density window, about twenty ASAP7 rows, but never under a few pixels
DENSITY_WINDOW = 5.4
DENSITY_PIXELS = 6


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_list(path):
    die = core = None
    cells, macros, blockages, pins = [], [], [], []
    taps = 0
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "die":
                die = [float(v) for v in fields[1:5]]
            elif kind == "core":
                core = [float(v) for v in fields[1:5]]
            elif kind == "cell":
                cells.append([float(v) for v in fields[2:6]])
            elif kind == "tap":
                taps += 1
            elif kind == "macro":
                macros.append((fields[1], [float(v) for v in fields[2:6]]))
            elif kind == "blockage":
                blockages.append((fields[1], [float(v) for v in fields[2:6]]))
            elif kind == "pin":
                pins.append((float(fields[2]), float(fields[3])))
            else:
                fail(f"unknown record '{kind}' in {path}")
    if die is None:
        fail(f"no die area in {path}")
    if not cells and not macros:
        fail(f"no placed instances in {path}")
    return die, core, np.array(cells).reshape(-1, 4), taps, macros, blockages, pins


class Canvas:
    def __init__(self, die, width, pad):
        self.x0, self.y0 = die[0], die[1]
        self.scale = (width - 2 * pad) / (die[2] - die[0])
        self.pad = pad
        self.width = width
        die_height = int(np.ceil((die[3] - die[1]) * self.scale))
        self.height = die_height + 2 * pad
        self.pixels = np.empty((self.height, self.width, 3), dtype=np.uint8)
        self.pixels[:] = BACKGROUND

    def columns(self, x_low, x_high):
        left = max(0, self.pad + int(np.floor((x_low - self.x0) * self.scale)))
        right = min(self.width, self.pad + int(np.ceil((x_high - self.x0) * self.scale)))
        return left, max(right, left + 1)

    def rows(self, y_low, y_high):
        # Row 0 is the north edge of the image
        top = max(0, self.height - self.pad - int(np.ceil((y_high - self.y0) * self.scale)))
        bottom = min(self.height, self.height - self.pad - int(np.floor((y_low - self.y0) * self.scale)))
        return top, max(bottom, top + 1)

    def region(self, box):
        left, right = self.columns(box[0], box[2])
        top, bottom = self.rows(box[1], box[3])
        return slice(top, bottom), slice(left, right)

    def fill(self, box, colour):
        self.pixels[self.region(box)] = colour

    def outline(self, box, colour, thickness=1):
        rows, columns = self.region(box)
        area = self.pixels[rows, columns]
        area[:thickness, :] = colour
        area[-thickness:, :] = colour
        area[:, :thickness] = colour
        area[:, -thickness:] = colour

    def tint(self, box, colour, amount):
        rows, columns = self.region(box)
        area = self.pixels[rows, columns].astype(np.float32)
        area = (1 - amount) * area + amount * np.array(colour, dtype=np.float32)
        self.pixels[rows, columns] = np.round(area).astype(np.uint8)

    def hatch(self, box, colour, period):
        rows, columns = self.region(box)
        row_index = np.arange(rows.start, rows.stop)[:, None]
        column_index = np.arange(columns.start, columns.stop)[None, :]
        lines = (row_index + column_index) % period == 0
        area = self.pixels[rows, columns]
        area[lines] = colour
        self.outline(box, colour)

    def dot(self, x, y, colour, radius):
        column = self.pad + int(round((x - self.x0) * self.scale))
        row = self.height - self.pad - int(round((y - self.y0) * self.scale))
        top, left = max(row - radius, 0), max(column - radius, 0)
        self.pixels[top:row + radius + 1, left:column + radius + 1] = colour


def density_map(canvas, cells, free):
    """Local cell area as a fraction of the free placement area, for every pixel."""
    height, width = canvas.height, canvas.width
    area = np.zeros(height * width)
    if len(cells):
        centre_x = (cells[:, 0] + cells[:, 2]) / 2
        centre_y = (cells[:, 1] + cells[:, 3]) / 2
        cell_area = (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1])
        column = canvas.pad + np.floor((centre_x - canvas.x0) * canvas.scale).astype(int)
        row = height - 1 - canvas.pad - np.floor((centre_y - canvas.y0) * canvas.scale).astype(int)
        column = np.clip(column, 0, width - 1)
        row = np.clip(row, 0, height - 1)
        area = np.bincount(row * width + column, weights=cell_area, minlength=height * width)
    area = area.reshape(height, width)

    # Two box passes give a tent filter, which hides the row pattern.
    # Dividing by the filtered free area keeps cells beside a macro or the core edge from fading.
    window = max(DENSITY_PIXELS, int(round(DENSITY_WINDOW * canvas.scale)))
    smooth = box_filter(box_filter(area, window), window)
    room = box_filter(box_filter(free.astype(float), window), window)
    density = np.where(room > 0.05, smooth * canvas.scale ** 2 / np.maximum(room, 0.05), 0.0)
    return np.clip(density, 0.0, 1.0)


def box_filter(values, window):
    height, width = values.shape
    half = window // 2
    padded = np.pad(values, ((half + 1, window - half), (half + 1, window - half)))
    table = padded.cumsum(axis=0).cumsum(axis=1)
    total = (table[window:window + height, window:window + width]
             - table[:height, window:window + width]
             - table[window:window + height, :width]
             + table[:height, :width])
    return total / window ** 2


def draw(die, core, cells, macros, blockages, pins, width):
    pin_radius = max(1, int(round(width / 700)))
    canvas = Canvas(die, width, pad=pin_radius + 2)

    # Free placement area
    core_box = core if core is not None else die
    free = np.zeros((canvas.height, canvas.width), dtype=bool)
    free[canvas.region(core_box)] = True
    for _, box in macros:
        free[canvas.region(box)] = False
    for kind, box in blockages:
        if kind == "hard":
            free[canvas.region(box)] = False

    # Standard-cell density
    density = density_map(canvas, cells, free)
    level = np.minimum(np.floor(density * GREY_LEVELS), GREY_LEVELS - 1) / (GREY_LEVELS - 1)
    grey = np.round(EMPTY_GREY - level * (EMPTY_GREY - FULL_GREY)).astype(np.uint8)
    canvas.pixels[free] = grey[free, None]

    # Blockages
    hatch_period = max(4, int(round(width / 150)))
    for kind, box in blockages:
        if kind == "hard":
            canvas.hatch(box, HATCH, hatch_period)
        else:
            canvas.tint(box, SOFT_TINT, 0.35)

    # Macros, one flat colour per master
    colours = dict(MACRO_COLOURS)
    edge = max(1, int(round(width / 600)))
    for master, box in macros:
        if master not in colours:
            colours[master] = SPARE_COLOURS[len(colours) % len(SPARE_COLOURS)]
        colour = colours[master]
        canvas.fill(box, colour)
        canvas.outline(box, tuple(int(c * 0.4) for c in colour), edge)

    canvas.outline(core_box, CORE_EDGE)
    canvas.outline(die, DIE_EDGE)

    for x, y in pins:
        canvas.dot(x, y, PIN, pin_radius)
    return canvas.pixels, colours


def png_chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    flat = pixels.reshape(-1, 3)
    palette, index = np.unique(flat, axis=0, return_inverse=True)

    # An indexed image when the colours fit, since it is several times smaller
    if len(palette) <= 256:
        rows = index.reshape(height, width).astype(np.uint8)
        header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
        extra = png_chunk(b"PLTE", palette.astype(np.uint8).tobytes())
    else:
        rows = pixels.reshape(height, width * 3)
        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        extra = b""
    scanlines = np.hstack([np.zeros((height, 1), dtype=np.uint8), rows]).tobytes()
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(png_chunk(b"IHDR", header))
        handle.write(extra)
        handle.write(png_chunk(b"IDAT", zlib.compress(scanlines, 9)))
        handle.write(png_chunk(b"IEND", b""))
    return len(palette)


def main():
    if len(sys.argv) != 4:
        fail("usage: layout_picture.py LIST PNG WIDTH")
    list_path, png_path = sys.argv[1], sys.argv[2]
    try:
        width = int(sys.argv[3])
    except ValueError:
        fail(f"width '{sys.argv[3]}' is not a number")
    if width < 100:
        fail("width must be at least 100 pixels")

    die, core, cells, taps, macros, blockages, pins = read_list(list_path)
    pixels, colours = draw(die, core, cells, macros, blockages, pins, width)
    count = write_png(png_path, pixels)

    print(f"layout_picture: {png_path} {pixels.shape[1]}x{pixels.shape[0]}, {count} colours")
    print(f"  {len(cells)} standard cells (grey by density), {taps} tap and fill cells (not drawn)")
    for master in sorted({m for m, _ in macros}):
        number = sum(1 for m, _ in macros if m == master)
        print(f"  {number} x {master} in rgb{colours[master]}")
    hard = sum(1 for kind, _ in blockages if kind == "hard")
    print(f"  {hard} hard blockages hatched, {len(blockages) - hard} soft tinted, {len(pins)} pins")


if __name__ == "__main__":
    main()
