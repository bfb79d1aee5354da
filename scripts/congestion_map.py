#!/usr/bin/env python3
"""Router congestion map for run records"""

# nextpnr's router2 writes, with --router2-heatmap PREFIX, one
# PREFIX_congestion_by_coordinate_N.csv per iteration. Each line holds one
# column of tiles (x), each value the overused wires of one tile (y). The map
# draws x across and y down, as the placement map does, and prints the total
# and the share in each third of the rows.

import argparse
import csv
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_png import ensure_rsvg  # noqa: E402

SCALE = 6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("csv", help="congestion_by_coordinate CSV from router2")
    parser.add_argument("png", help="picture to write")
    args = parser.parse_args()

    if not Path(args.csv).is_file():
        sys.exit(f"congestion_map: {args.csv} does not exist")
    with open(args.csv) as handle:
        try:
            columns = [[int(value) for value in row if value.strip() != ""] for row in csv.reader(handle)]
        except ValueError as error:
            sys.exit(f"congestion_map: {args.csv} holds a value that is not a count ({error})")
    columns = [column for column in columns if column]
    if not columns or len({len(column) for column in columns}) != 1:
        sys.exit(f"congestion_map: {args.csv} is empty or ragged")
    width, height = len(columns), len(columns[0])
    total = sum(map(sum, columns))
    peak = max(map(max, columns))
    if total == 0:
        sys.exit(f"congestion_map: {args.csv} shows no overused wire")

    # Scale the colour to half the peak so that the spread stays visible
    rows = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * SCALE}" height="{height * SCALE}">',
            '<rect width="100%" height="100%" fill="black"/>']
    for x, column in enumerate(columns):
        for y, value in enumerate(column):
            if value:
                level = min(1.0, value / (0.5 * peak))
                colour = f"rgb({int(255 * level)},{int(153 * level)},{int(80 * (1 - level))})"
                rows.append(f'<rect x="{x * SCALE}" y="{y * SCALE}" width="{SCALE}" height="{SCALE}" '
                            f'fill="{colour}"/>')
    rows.append("</svg>")
    svg = Path(args.png).with_suffix(".svg")
    svg.write_text("\n".join(rows))
    ensure_rsvg()
    subprocess.run(["rsvg-convert", "--output", args.png, str(svg)], check=True)

    thirds = [sum(sum(column[y] for y in range(height * k // 3, height * (k + 1) // 3)) for column in columns)
              for k in range(3)]
    shares = ", ".join(f"{100 * part / total:.0f}%" for part in thirds)
    print(f"congestion_map: {total} overused wire-tiles, peak {peak} in one tile, "
          f"rows in thirds top to bottom {shares}, wrote {args.png}")


if __name__ == "__main__":
    main()
