"""Cell density and global-route overflow maps of a layout, as PNG pictures.

heatmaps.py LAYOUT.def CONGESTION.rpt PREFIX writes PREFIX_density.png and PREFIX_congestion.png.
Density is standard-cell area over the area of each 10 um bin, macros grey. The congestion map
marks each gcell edge that the global router's report lists as over capacity, darker for more
tracks over, on the macros and the density in grey.
"""

import re
import struct
import sys
import zlib

BIN_UM = 10.0
SCALE = 3


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"MACRO (\S+)\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / unit for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    cells, macros = [], []
    components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
        if master not in sizes or re.search(r"__(fill|decap|tapvpwrvgnd)", master):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (float(x) / unit, float(y) / unit, float(x) / unit + width, float(y) / unit + height)
        (macros if width > 50 else cells).append(box)
    return die, cells, macros


def overflow_boxes(path):
    boxes = []
    text = open(path).read()
    for comment, x0, y0, x1, y1 in re.findall(
            r"comment: (.*?)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", text):
        found = re.search(r"(?:congestion|overflow):(\d+)", comment)
        if found:
            boxes.append((float(x0), float(y0), float(x1), float(y1), int(found.group(1))))
    return boxes


def colour(value):
    """Blue through green and yellow to red for 0 to 1."""
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 80)), (0.6, (230, 220, 40)), (0.8, (240, 120, 20)), (1.0, (200, 0, 0))]
    value = min(max(value, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(v for rgb in pixels[row * width:(row + 1) * width] for v in rgb)
                    for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def bins_of(box, columns, rows):
    x0, y0, x1, y1 = box
    for column in range(max(0, int(x0 // BIN_UM)), min(columns, int(x1 // BIN_UM) + 1)):
        for row in range(max(0, int(y0 // BIN_UM)), min(rows, int(y1 // BIN_UM) + 1)):
            overlap = (min(x1, (column + 1) * BIN_UM) - max(x0, column * BIN_UM)) * \
                      (min(y1, (row + 1) * BIN_UM) - max(y0, row * BIN_UM))
            if overlap > 0:
                yield column, row, overlap


def picture(grid, columns, rows, path):
    width, height = columns * SCALE, rows * SCALE
    pixels = []
    for y in range(height):
        row = rows - 1 - y // SCALE
        for x in range(width):
            pixels.append(grid[row][x // SCALE])
    write_png(path, pixels, width, height)


def main():
    layout, report, prefix = sys.argv[1:4]
    lefs = sys.argv[4:]
    die, cells, macros = read_def(layout, cell_sizes(lefs))
    columns, rows = int(die[2] // BIN_UM) + 1, int(die[3] // BIN_UM) + 1
    area = [[0.0] * columns for _ in range(rows)]
    macro = [[False] * columns for _ in range(rows)]
    for box in cells:
        for column, row, overlap in bins_of(box, columns, rows):
            area[row][column] += overlap
    for box in macros:
        for column, row, overlap in bins_of(box, columns, rows):
            if overlap > BIN_UM * BIN_UM / 2:
                macro[row][column] = True

    density = [[(150, 150, 150) if macro[r][c] else colour(area[r][c] / (BIN_UM * BIN_UM))
                for c in range(columns)] for r in range(rows)]
    picture(density, columns, rows, prefix + "_density.png")

    over = [[0] * columns for _ in range(rows)]
    for x0, y0, x1, y1, tracks in overflow_boxes(report):
        for column, row, _ in bins_of((x0, y0, x1, y1), columns, rows):
            over[row][column] = max(over[row][column], tracks)
    congestion = []
    for r in range(rows):
        line = []
        for c in range(columns):
            if over[r][c]:
                line.append(colour(0.55 + min(over[r][c], 9) / 20))
            elif macro[r][c]:
                line.append((110, 110, 110))
            else:
                shade = int(235 - 120 * min(area[r][c] / (BIN_UM * BIN_UM), 1.0))
                line.append((shade, shade, shade))
        congestion.append(line)
    picture(congestion, columns, rows, prefix + "_congestion.png")

    edges = sum(1 for r in range(rows) for c in range(columns) if over[r][c])
    used = [area[r][c] / (BIN_UM * BIN_UM) for r in range(rows) for c in range(columns) if not macro[r][c]]
    print(f"{prefix}: {len(cells)} cells, {edges} bins with overflow, densest bin {max(used):.2f}")


main()
