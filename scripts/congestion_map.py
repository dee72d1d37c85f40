"""Draws a congestion map of a global route as a PNG.

Each 5 um bin shows the busiest routing layer's share of its tracks, each
guide counting as one track along the layer's direction for the length that
it runs in the bin, from black (empty) through blue and green to red (every
track). It is a picture of the guides, not the global router's own capacity
model. Router markers from a detailed route report,
when given, are white.

usage: congestion_map.py GUIDES LAYERS OUT.png [MARKER_REPORT]
GUIDES is scripts/congestion_map.tcl's output file and LAYERS its log.
"""
import collections
import re
import struct
import sys
import zlib

BIN_UM = 5.0
SCALE = 4
LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


def read_layers(path):
    pitch, direction, size = {}, {}, None
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["LAYER"]:
            pitch[fields[1]] = int(fields[2])
            direction[fields[1]] = fields[3]
        elif fields[:1] == ["GUIDES"]:
            size = tuple(int(value) for value in fields[2:5])
    if size is None or not all(layer in pitch for layer in LAYERS):
        sys.exit("congestion_map: no GUIDES line or layer pitches in " + path)
    return pitch, direction, size


def usage(path, direction, dbu, columns, rows):
    bin_dbu = int(BIN_UM * dbu)
    used = {layer: collections.defaultdict(float) for layer in LAYERS}
    for line in open(path):
        _, _, layer, x0, y0, x1, y1 = line.rstrip("\n").split("\t")
        if layer not in used:
            continue
        x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
        for column in range(max(0, x0 // bin_dbu), min(columns, (x1 - 1) // bin_dbu + 1)):
            for row in range(max(0, y0 // bin_dbu), min(rows, (y1 - 1) // bin_dbu + 1)):
                if direction[layer] == "HORIZONTAL":
                    run = min(x1, (column + 1) * bin_dbu) - max(x0, column * bin_dbu)
                else:
                    run = min(y1, (row + 1) * bin_dbu) - max(y0, row * bin_dbu)
                used[layer][(column, row)] += max(run, 0) / bin_dbu
    return used


def colour(share):
    share = max(0.0, min(1.0, share))
    stops = ((0.0, (0, 0, 0)), (0.25, (0, 0, 200)), (0.5, (0, 180, 0)), (0.75, (230, 200, 0)), (1.0, (230, 0, 0)))
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(first, second))
    return stops[-1][1]


def markers(path, dbu):
    points = []
    for line in open(path):
        match = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)", line)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            points.append(((x0 + x1) / 2, (y0 + y1) / 2))
    return points


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    pitch, direction, (dbu, die_x, die_y) = read_layers(sys.argv[2])
    columns = int(die_x / (BIN_UM * dbu)) + 1
    rows = int(die_y / (BIN_UM * dbu)) + 1
    used = usage(sys.argv[1], direction, dbu, columns, rows)
    tracks = {layer: BIN_UM * dbu / pitch[layer] for layer in LAYERS}
    share = [[max(used[layer].get((column, row), 0.0) / tracks[layer] for layer in LAYERS)
              for column in range(columns)] for row in range(rows)]
    width, height = columns * SCALE, rows * SCALE
    pixels = [[colour(share[rows - 1 - y // SCALE][x // SCALE]) for x in range(width)] for y in range(height)]
    found = markers(sys.argv[4], 1.0) if len(sys.argv) == 5 else []
    for x_um, y_um in found:
        x = int(x_um / BIN_UM * SCALE)
        y = height - 1 - int(y_um / BIN_UM * SCALE)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                if 0 <= x + dx < width and 0 <= y + dy < height:
                    pixels[y + dy][x + dx] = (255, 255, 255)
    write_png(sys.argv[3], pixels, width, height)
    busiest = sorted(((share[row][column], column, row) for row in range(rows) for column in range(columns)), reverse=True)[:5]
    print("CONGESTION MAP %s: %d x %d bins of %.0f um, %d markers; busiest bins %s" % (
        sys.argv[3], columns, rows, BIN_UM, len(found),
        ", ".join("%.2f at (%.0f, %.0f) um" % (value, column * BIN_UM, row * BIN_UM) for value, column, row in busiest)))


if __name__ == "__main__":
    main()
