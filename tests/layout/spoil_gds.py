"""Writes a copy of a GDS with one square added on a layer, in the top cell or inside a named cell."""
import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("layer", help="LAYER/DATATYPE")
    parser.add_argument("--cell", help="a child cell to draw into, so that every placement of it changes")
    parser.add_argument("--size", type=float, default=0.2, help="side of the square in um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    cell = layout.cell(args.cell) if args.cell else layout.top_cell()
    if cell is None:
        raise SystemExit(f"spoil gds: no cell {args.cell} in {args.source}")
    number, datatype = map(int, args.layer.split("/"))
    centre = cell.dbbox().center()
    half = args.size / 2
    cell.shapes(layout.layer(number, datatype)).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    layout.write(args.target)
    print(f"{args.target}: {args.size} um square on {number}/{datatype} in {cell.name} at {centre.x:.3f} {centre.y:.3f} um")


if __name__ == "__main__":
    main()
