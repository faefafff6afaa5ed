"""Density picture of a placed level: macros in grey, the top's cells as a heat map of the cell area in each bin.

python3 scripts/layout_map.py BOXES.csv OUT.png [--um-per-pixel 0.5]
BOXES.csv comes from scripts/layout_map.tcl."""
import argparse
import struct
import zlib


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    args = parser.parse_args()

    die = None
    boxes = []
    with open(args.boxes) as source:
        for line in source:
            kind, *coords = line.strip().split(",")
            coords = [float(value) for value in coords]
            if kind == "die":
                die = coords
            else:
                boxes.append((kind, coords))
    if die is None:
        raise SystemExit("layout_map: no die line in %s" % args.boxes)

    scale = args.um_per_pixel
    width = int((die[2] - die[0]) / scale) + 1
    height = int((die[3] - die[1]) / scale) + 1
    area = [[0.0] * width for _ in range(height)]
    macro = [[False] * width for _ in range(height)]
    for kind, (x1, y1, x2, y2) in boxes:
        col1, col2 = int((x1 - die[0]) / scale), int((x2 - die[0]) / scale)
        row1, row2 = int((y1 - die[1]) / scale), int((y2 - die[1]) / scale)
        if kind == "macro":
            for row in range(max(row1, 0), min(row2 + 1, height)):
                for col in range(max(col1, 0), min(col2 + 1, width)):
                    macro[row][col] = True
            continue
        share = (x2 - x1) * (y2 - y1) / max(1, (col2 - col1 + 1) * (row2 - row1 + 1))
        for row in range(max(row1, 0), min(row2 + 1, height)):
            for col in range(max(col1, 0), min(col2 + 1, width)):
                area[row][col] += share

    # white (empty) through blue to red (full)
    bin_area = scale * scale
    rows = []
    for row in reversed(range(height)):
        pixels = []
        for col in range(width):
            if macro[row][col]:
                pixels += [150, 150, 150]
                continue
            fill = min(1.0, area[row][col] / bin_area)
            if fill <= 0.0:
                pixels += [255, 255, 255]
            elif fill < 0.5:
                level = fill / 0.5
                pixels += [int(255 * (1 - level)), int(255 * (1 - level * 0.6)), 255]
            else:
                level = (fill - 0.5) / 0.5
                pixels += [int(255 * level), int(102 * (1 - level)), int(255 * (1 - level))]
        rows.append(pixels)
    write_png(args.png, width, height, rows)
    print("layout_map: %s, %d x %d pixels at %.2f um" % (args.png, width, height, scale))


if __name__ == "__main__":
    main()
