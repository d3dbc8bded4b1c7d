#!/usr/bin/env python3
import argparse
import csv
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
from picture import TILE_PIXELS, write_png  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Draw a router2 congestion map and sum it over blocks of tiles.")
    parser.add_argument("coordinate_csv")
    parser.add_argument("png")
    parser.add_argument("--block", type=int, default=16)
    args = parser.parse_args()

    # one row per column x, one value per row y
    columns = [[int(value) for value in row if value != ""] for row in csv.reader(open(args.coordinate_csv))]
    if not columns or not any(columns):
        sys.exit(f"heatmap: no values in {args.coordinate_csv}")
    width, height = len(columns), max(len(column) for column in columns)
    peak = max(max(column, default=0) for column in columns) or 1

    pixels = [[(255, 255, 255)] * (width * TILE_PIXELS) for _ in range(height * TILE_PIXELS)]
    for x, column in enumerate(columns):
        for y, value in enumerate(column):
            shade = 255 - int(255 * min(1.0, value / peak))
            for row in range(y * TILE_PIXELS, (y + 1) * TILE_PIXELS):
                for pixel in range(x * TILE_PIXELS, (x + 1) * TILE_PIXELS):
                    pixels[row][pixel] = (255, shade, shade)
    write_png(args.png, width * TILE_PIXELS, height * TILE_PIXELS, pixels)

    total = sum(map(sum, columns))
    print(f"overuse {total} over {width} x {height} tiles, peak {peak} in one tile")
    header = "rows \\ columns " + "".join(f"{x:>7d}" for x in range(0, width, args.block))
    print(header)
    for y0 in range(0, height, args.block):
        sums = []
        for x0 in range(0, width, args.block):
            sums.append(sum(columns[x][y] for x in range(x0, min(width, x0 + args.block))
                            for y in range(y0, min(len(columns[x]), y0 + args.block))))
        print(f"{y0:>14d} " + "".join(f"{value:>7d}" for value in sums))


if __name__ == "__main__":
    main()
