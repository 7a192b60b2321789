"""Die windows that a sign-off DRC run checked, from the window clips in its drc folder.

A clip holds every wire, via and pin that touches its window widened by MARGIN_UM, each whole,
and the tap cell nearest to the window. The window is the one cell of the grid whose widened box
touches every wire, via and pin of the clip. A clip that fits no window or more than one, or two
clips on the same window, fail the tally.
"""
import argparse
import json
import math
import pathlib
import sys

import klayout.db as db

MARGIN_UM = 0.6
TOLERANCE_UM = 0.002

# Layers of M2 and V1 upwards
# The tap cell in a clip may lie far outside the window, and it has nothing above M1.
WIRING = {21} | {10 * level for level in range(2, 10)} | {10 * level + 5 for level in range(2, 10)}


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    width, height = die.width() / columns, die.height() / rows
    lowest_top = lowest_right = math.inf
    highest_bottom = highest_left = -math.inf
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in WIRING:
            continue
        for polygon in db.Region(top.begin_shapes_rec(index)).each():
            box = polygon.bbox().to_dtype(layout.dbu)
            lowest_top, lowest_right = min(lowest_top, box.top), min(lowest_right, box.right)
            highest_bottom, highest_left = max(highest_bottom, box.bottom), max(highest_left, box.left)
    if lowest_top == math.inf:
        sys.exit(f"drc windows: {path} has no wire, via or pin above M1")
    reach = MARGIN_UM + TOLERANCE_UM
    columns_found = [column for column in range(columns)
                     if die.left + column * width - reach <= lowest_right and die.left + (column + 1) * width + reach >= highest_left]
    rows_found = [row for row in range(rows)
                  if die.bottom + row * height - reach <= lowest_top and die.bottom + (row + 1) * height + reach >= highest_bottom]
    if len(columns_found) != 1 or len(rows_found) != 1:
        sys.exit(f"drc windows: {path} fits columns {columns_found} and rows {rows_found} of the die's grid")
    return rows_found[0] * columns + columns_found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="drc folders of sign-off runs")
    parser.add_argument("--columns", type=int, default=29)
    parser.add_argument("--rows", type=int, default=24)
    parser.add_argument("--json", type=pathlib.Path)
    args = parser.parse_args()
    total = args.columns * args.rows
    seen = {}
    union = set()
    for folder in args.runs:
        clips = sorted(folder.glob("window*.gds"))
        if not clips:
            sys.exit(f"drc windows: no clips in {folder}")
        windows = [window_of(clip, args.columns, args.rows) for clip in clips]
        if len(set(windows)) != len(windows):
            sys.exit(f"drc windows: {folder} has two clips on one window")
        new = set(windows) - union
        union |= set(windows)
        seen[str(folder)] = sorted(windows)
        print(f"DRC windows: {folder}: {len(windows)} windows, {len(new)} new, {len(union)} of {total} "
              f"({100.0 * len(union) / total:.1f}%) so far")
    if args.json:
        args.json.write_text(json.dumps(seen, indent=1))


if __name__ == "__main__":
    main()
