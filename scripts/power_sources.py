#!/usr/bin/python3
"""Writes the M7 feed points of the power grid into the sign-off configuration's [power] table.

Usage: scripts/power_sources.py FEED_POINTS_TSV CONFIG_TOML
The lines between the two marker comments are replaced, so the rest of the file is kept."""
import csv
import sys

BEGIN = "# M7 FEED POINTS (written by scripts/power_sources.py from the grid's feed point list)"
END = "# END OF M7 FEED POINTS"
PER_LINE = 4


def block(points):
    lines = [BEGIN]
    for net in sorted(points):
        lines.append(f"sources.{net} = [")
        entries = [f'["{layer}", {x}, {y}]' for layer, x, y in points[net]]
        for start in range(0, len(entries), PER_LINE):
            lines.append("  " + ", ".join(entries[start:start + PER_LINE]) + ",")
        lines.append("]")
    lines.append(END)
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    feed_points, config = sys.argv[1:]
    points = {}
    with open(feed_points) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            points.setdefault(row["net"], []).append((row["layer"], row["x_um"], row["y_um"]))
    if sorted(points) != ["VDD", "VSS"]:
        sys.exit(f"power_sources: {feed_points} has nets {sorted(points)}, not VDD and VSS")
    lines = open(config).read().split("\n")
    if BEGIN in lines:
        start = lines.index(BEGIN)
        end = lines.index(END, start)
        lines[start:end + 1] = block(points)
    else:
        table = lines.index("[power]")
        lines[table + 1:table + 1] = block(points)
    open(config, "w").write("\n".join(lines))
    print(f"power_sources: {sum(len(p) for p in points.values())} feed points written into {config}")


if __name__ == "__main__":
    main()
