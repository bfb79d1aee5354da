#!/usr/bin/env python3
"""Placement map by unit for run records"""

# nextpnr's --placed-svg draws every site alike, so at a readable size it
# shows a uniform grid. This map colours each tile by the unit that owns most
# of its logic cells and shades it by how full the tile is.

import argparse
import json
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placement_png import ensure_rsvg  # noqa: E402
from unit_usage import unit_of  # noqa: E402

SCALE = 6
COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b",
           "#e377c2", "#7f7f7f", "#bcbd22", "#17becf", "#393b79", "#637939"]
LOGIC = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="placed or routed nextpnr JSON")
    parser.add_argument("png", help="picture to write")
    parser.add_argument("--units", type=int, default=len(COLOURS), help="units with their own colour")
    parser.add_argument("--floorplan", help="region assignment written by scripts/floorplan.py, drawn as outlines")
    args = parser.parse_args()

    with open(args.placed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"placement_map: expected one module in {args.placed}, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    tiles = defaultdict(Counter)
    totals = Counter()
    placed = 0
    for name, cell in cells.items():
        if cell["type"] not in LOGIC:
            continue
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if bel is None:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            sys.exit(f"placement_map: cannot read the site {bel} of {name}")
        unit = unit_of(name, coarse=True)
        tiles[(int(match[1]), int(match[2]))][unit] += 1
        totals[unit] += 1
        placed += 1
    if placed == 0:
        sys.exit(f"placement_map: no placed logic cells in {args.placed}")

    # Colour the largest units, the rest share grey
    named = [unit for unit, _ in totals.most_common(args.units)]
    colour = {unit: COLOURS[index % len(COLOURS)] for index, unit in enumerate(named)}
    width = max(x for x, _ in tiles) + 2
    height = max(y for _, y in tiles) + 2
    fullest = max(sum(counter.values()) for counter in tiles.values())

    legend_x = width * SCALE + 10
    rows = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{legend_x + 190}" '
            f'height="{max(height * SCALE, 20 * (len(named) + 2))}">',
            f'<rect width="100%" height="100%" fill="white"/>']
    for (x, y), counter in sorted(tiles.items()):
        unit, _ = counter.most_common(1)[0]
        fill = colour.get(unit, "#bbbbbb")
        opacity = 0.25 + 0.75 * sum(counter.values()) / fullest
        rows.append(f'<rect x="{x * SCALE}" y="{y * SCALE}" width="{SCALE}" height="{SCALE}" '
                    f'fill="{fill}" fill-opacity="{opacity:.2f}"/>')
    # Outline every region of the floorplan with its name
    if args.floorplan:
        with open(args.floorplan) as handle:
            regions = json.load(handle)["regions"]
        if not regions:
            sys.exit(f"placement_map: no regions in {args.floorplan}")
        for name, region in sorted(regions.items()):
            for x0, y0, x1, y1 in region["logic"]:
                rows.append(f'<rect x="{x0 * SCALE}" y="{y0 * SCALE}" width="{(x1 - x0 + 1) * SCALE}" '
                            f'height="{(y1 - y0 + 1) * SCALE}" fill="none" stroke="black" stroke-width="1.5"/>')
            x0, y0, x1, y1 = region["logic"][0]
            rows.append(f'<text x="{x0 * SCALE + 3}" y="{y0 * SCALE + 11}" font-family="sans-serif" '
                        f'font-size="10">{name}</text>')
            for x, y in region["sites"].get("DP16KD", []) + region["sites"].get("MULT18X18D", []):
                rows.append(f'<rect x="{x * SCALE + 1}" y="{y * SCALE + 1}" width="{SCALE - 2}" '
                            f'height="{SCALE - 2}" fill="none" stroke="black" stroke-width="1"/>')
    for index, unit in enumerate(named + ["other"]):
        fill = colour.get(unit, "#bbbbbb")
        share = totals[unit] if unit != "other" else placed - sum(totals[u] for u in named)
        rows.append(f'<rect x="{legend_x}" y="{10 + 20 * index}" width="12" height="12" fill="{fill}"/>')
        rows.append(f'<text x="{legend_x + 18}" y="{21 + 20 * index}" font-family="sans-serif" '
                    f'font-size="12">{unit} ({100 * share / placed:.0f}%)</text>')
    rows.append("</svg>")

    svg_path = Path(args.png).with_suffix(".svg")
    svg_path.write_text("\n".join(rows) + "\n")
    ensure_rsvg()
    subprocess.run(["rsvg-convert", "-o", args.png, str(svg_path)], check=True)
    print(f"placement_map: {placed} logic cells on {len(tiles)} tiles, {len(named)} units coloured, "
          f"wrote {args.png}")


if __name__ == "__main__":
    main()
