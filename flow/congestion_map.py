#!/usr/bin/env python3
"""Routing demand map from global-route guides: congestion_map.py GUIDES DEF [TILE_UM]

Each guide of a net on a layer counts as one track along the layer's direction over its length. A tile's figure is
the demand of its busiest layer from M2 to M7 in percent of that layer's tracks across the tile. A guide holds a
whole row of global-routing cells around its route, and pins add guides of their own, so the figure overstates the
use of tracks and serves to compare tiles and floorplans; the router's own report gives the overflow.
"""
import re
import sys

# preferred direction and track pitch in um of each signal layer
LAYERS = {
    "M2": ("horizontal", 0.27 / 7),
    "M3": ("vertical", 0.036),
    "M4": ("horizontal", 0.048),
    "M5": ("vertical", 0.048),
    "M6": ("horizontal", 0.064),
    "M7": ("vertical", 0.064),
}
SHADES = " .:-=+*#%@"


def die_of(path):
    with open(path) as handle:
        text = handle.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"congestion map: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    return scale, [int(value) / scale for value in die.groups()]


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__.splitlines()[1])
    scale, (left, bottom, right, top) = die_of(sys.argv[2])
    tile = float(sys.argv[3]) if len(sys.argv) == 4 else 10.0
    columns = int((right - left) / tile + 0.999)
    rows = int((top - bottom) / tile + 0.999)
    demand = {layer: [[0.0] * columns for _ in range(rows)] for layer in LAYERS}
    guides = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or fields[4] not in LAYERS:
                continue
            x0, y0, x1, y1 = (int(value) / scale for value in fields[:4])
            direction, _ = LAYERS[fields[4]]
            grid = demand[fields[4]]
            guides += 1
            if direction == "horizontal":
                row = min(rows - 1, max(0, int(((y0 + y1) / 2 - bottom) / tile)))
                for column in range(max(0, int((x0 - left) / tile)), min(columns, int((x1 - left) / tile) + 1)):
                    start = left + column * tile
                    grid[row][column] += max(0.0, min(x1, start + tile) - max(x0, start)) / tile
            else:
                column = min(columns - 1, max(0, int(((x0 + x1) / 2 - left) / tile)))
                for row in range(max(0, int((y0 - bottom) / tile)), min(rows, int((y1 - bottom) / tile) + 1)):
                    start = bottom + row * tile
                    grid[row][column] += max(0.0, min(y1, start + tile) - max(y0, start)) / tile
    if not guides:
        raise SystemExit(f"congestion map: no guide on M2 to M7 in {sys.argv[1]}")

    usage = [[0.0] * columns for _ in range(rows)]
    busiest = [[""] * columns for _ in range(rows)]
    for layer, (_, pitch) in LAYERS.items():
        tracks = tile / pitch
        for row in range(rows):
            for column in range(columns):
                value = 100.0 * demand[layer][row][column] / tracks
                if value > usage[row][column]:
                    usage[row][column] = value
                    busiest[row][column] = layer

    print(f"routing demand of the busiest layer in {tile:g} um tiles, north at the top, one character a tile:")
    print(f"'{SHADES}' for 0-10% .. 90% and more of the tracks, {guides} guides")
    for row in reversed(range(rows)):
        print("|" + "".join(SHADES[min(len(SHADES) - 1, int(value / 10))] for value in usage[row]) + "|")
    hottest = sorted(((usage[row][column], row, column) for row in range(rows) for column in range(columns)), reverse=True)[:5]
    for value, row, column in hottest:
        print(f"tile at x {left + column * tile:.0f}-{left + (column + 1) * tile:.0f} um, y {bottom + row * tile:.0f}-"
              f"{bottom + (row + 1) * tile:.0f} um: {value:.0f}% on {busiest[row][column]}")


if __name__ == "__main__":
    main()
