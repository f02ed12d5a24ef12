#!/usr/bin/env python3
"""Draw the demand of the global routes against the tracks of each gcell as a PNG picture."""
import argparse
import re
import struct
import zlib

LAYERS = {"Metal2": ("V", 0.48), "Metal3": ("H", 0.42), "Metal4": ("V", 0.48), "Metal5": ("H", 0.42)}
BLOCKED_OVER_MACROS = {"Metal2", "Metal3", "Metal4"}


def read_def(path):
    grid, macros = {}, []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+)", line)
            if match:
                grid[match.group(1)] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
            match = re.search(r"- \S+ (RM_IHPSG13\S*) .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                macros.append((int(match.group(2)), int(match.group(3))))
            if line.startswith("END COMPONENTS"):
                break
    return grid, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guide", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-size", nargs=2, type=float, required=True, help="um")
    parser.add_argument("--adjustments", nargs="+", required=True, help="LAYER SHARE pairs")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=3)
    args = parser.parse_args()

    grid, macros = read_def(args.def_file)
    origin_x, columns, step = grid["X"]
    origin_y, rows, _ = grid["Y"]
    share = dict(zip(args.adjustments[0::2], map(float, args.adjustments[1::2])))
    demand = {"H": [[0] * columns for _ in range(rows)], "V": [[0] * columns for _ in range(rows)]}

    # a guide that spans gcells along its layer's direction takes one track in each of them
    with open(args.guide) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 5 or words[4] not in LAYERS:
                continue
            x0, y0, x1, y1 = (int(value) for value in words[:4])
            direction = LAYERS[words[4]][0]
            first_column, last_column = (x0 - origin_x) // step, (x1 - origin_x - 1) // step
            first_row, last_row = (y0 - origin_y) // step, (y1 - origin_y - 1) // step
            if (direction == "H" and first_column == last_column) or (direction == "V" and first_row == last_row):
                continue
            for row in range(max(first_row, 0), min(last_row, rows - 1) + 1):
                for column in range(max(first_column, 0), min(last_column, columns - 1) + 1):
                    demand[direction][row][column] += 1

    # tracks of each gcell, with Metal2 to Metal4 closed over the macros
    width, height = (value * 1000 for value in args.macro_size)
    over_macro = [[False] * columns for _ in range(rows)]
    for x, y in macros:
        for row in range(int((y - origin_y) // step), int((y + height - origin_y) // step) + 1):
            for column in range(int((x - origin_x) // step), int((x + width - origin_x) // step) + 1):
                if 0 <= row < rows and 0 <= column < columns:
                    over_macro[row][column] = True

    def capacity(direction, macro):
        total = 0.0
        for layer, (layer_direction, pitch) in LAYERS.items():
            if layer_direction == direction and not (macro and layer in BLOCKED_OVER_MACROS):
                total += step / 1000 / pitch * (1 - share.get(layer, 0.0))
        return total

    # green under half, through yellow to red at full, magenta over
    def colour(ratio):
        if ratio > 1.0:
            return (200, 0, 200)
        if ratio < 0.5:
            return (int(255 * ratio * 2), 160, 0)
        return (255, int(160 * (1 - (ratio - 0.5) * 2)), 0)

    image = []
    worst = (0.0, 0, 0)
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            macro = over_macro[row][column]
            ratios = [demand[d][row][column] / capacity(d, macro) if capacity(d, macro) else 0.0 for d in "HV"]
            ratio = max(ratios)
            if ratio > worst[0]:
                worst = (ratio, column, row)
            pixel = colour(ratio)
            if macro:
                pixel = tuple(value // 2 + 40 for value in pixel)
            line.extend([pixel] * args.scale)
        image.extend([line] * args.scale)

    raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", len(image[0]), len(image), 8, 2, 0, 0, 0)
    with open(args.png, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    ratio, column, row = worst
    print(f"congestion map: {args.png}, fullest gcell {ratio:.0%} of its tracks at "
          f"({origin_x / 1000 + column * step / 1000:.1f}, {origin_y / 1000 + row * step / 1000:.1f}) um")


if __name__ == "__main__":
    main()
