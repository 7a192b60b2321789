"""Die windows that a sign-off DRC run checked, from the window clips in its drc folder.

Each clip holds the shapes near one window, with the straps and rails through it whole in
their length and cut to the window across it. The centre of the layers that run the die's
height gives the column, and that of the layers that run its width gives the row. A clip that maps to no window, or two clips
that map to the same one, fail the tally.
"""
import argparse
import json
import pathlib
import statistics
import sys

import klayout.db as db

BOUNDARY = (235, 0)


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    width, height = die.width() / columns, die.height() / rows
    xs, ys = [], []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == BOUNDARY:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        extent = region.bbox().to_dtype(layout.dbu)
        if extent.height() > die.height() / 2 and extent.width() < 2 * width:
            xs.append(extent.center().x)
        if extent.width() > die.width() / 2 and extent.height() < 2 * height:
            ys.append(extent.center().y)
    if not xs or not ys:
        sys.exit(f"drc windows: {path} has no strap or rail through its window")
    column = int(statistics.median(xs) / width)
    row = int(statistics.median(ys) / height)
    if not (0 <= column < columns and 0 <= row < rows):
        sys.exit(f"drc windows: {path} lies outside the die's grid")
    return row * columns + column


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
